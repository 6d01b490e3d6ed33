r05: release 1.0 run, cut before its verdict
=============================================

Commit f9ae42c in a clean clone, ``make signoff`` with the sign-off command on four cores. The
layout, GDS and views took 19 minutes and matched the flow figures below. The sign-off command
then ran for 6 h 40 min and was stopped while its SDC audit of the shift mode was still running,
so the run gave no verdict line.

================================== ==============
Figure (flow)                      r05
================================== ==============
Logic cells after synthesis        138,222
Utilization after the floorplan    53.2%
Port registers from the mean, SS   42.7 ps
Port registers from the mean, FF   16.3 ps
Setup WNS at SS after routing      +18.3 ps
Hold WNS at SS / FF after routing  +20.8 / +8.9 ps
Global route overflow              0
Router violations                  0
================================== ==============

The build folder of this run was lost with the machine it ran on, so no report line of r05 is
quoted here, and no document cites r05 for a sign-off figure. The same layout scripts give the
same layout at the same thread count, and run r06 judged it again with the record below.

Where the time went
-------------------

The six timing sessions (two modes at SS, TT and FF) ran one after another and the last ended
3 h 23 min into the run. Only then did the audit of the shift mode's SDC start, in a single
session that timed the 1,431 ports one at a time, 5 to 27 a minute. It had reached the last port
after about 2 h 30 min and was in its later phases when the run was stopped. The audit of the
func mode had not started. At the command's patience of 3 a timer session may run 180 minutes,
and the shift audit had run 174. The next whole run therefore gets ten jobs and patience 6.
