r07: SRAM clock feed with two buffers
=====================================

Commit b08a9bd, after release 1.1. Run r06 showed the AHB and ordering engine port registers
42.7 ps after the mean clock arrival at SS, because the SRAM clock buffers of banks 2 and 4 and
their long wires loaded a BUFx4 of the tree (record of r06, section Port registers after the
clock tree). ``flow/cts.tcl`` now gives each SRAM group two buffers. A BUFx6f stands beside the
driver of the feed net and drives the wire, and the BUFx12f at the macros drives their clock
pins. The feed net takes one small input pin and no long wire, and the feed level is chosen as
before, by the SRAM pins' distance from the register mean at SS.

The layout was built from the stages of run r06 up to placement, which this change does not
touch, and a clean clone of b08a9bd found every stage up to date by its content hash and built
the GDS and views again.

Clock tree
----------

==================================== ================ ================
Figure (flow clock report)           r06              r07
==================================== ================ ================
Port registers from the mean, SS     42.7 ps          9.7 ps
Port registers from the mean, FF     16.3 ps          7.7 ps
Register arrivals, SS                318.8 to 374.6   319.5 to 340.4
Register arrivals, FF                184.8 to 211.6   184.8 to 204.7
SRAM pins from the mean, SS          -9.8 to +9.9     -3.3 to +12.9
SRAM pins from the mean, FF          -8.5 to +11.8    -3.5 to +9.8
==================================== ================ ================

Routing and ECO
---------------

======================================== ================ ================
Figure (flow)                            r06              r07
======================================== ================ ================
Setup WNS at SS after routing            +18.3 ps         +21.8 ps
Hold WNS at SS / FF after routing        +20.8 / +8.9 ps  -5.4 / -7.2 ps
Hold WNS after the ECO stage             no repair        +11.2 ps
Global route overflow                    0                0
Router violations (route and ECO)        0                0
======================================== ================ ================

The hold repair at global route left -10.4 ps at SS and -10.0 ps at FF, one endpoint more than
it could mend, and after detailed routing hold missed by 7.2 ps at FF. The scripted ECO stage
inserted 40 hold buffers and routed them with no violation. We have not found out why the
repair at global route stopped short in this build.

Sign-off
--------

One run of the command judged this build (``build/signoff/r07``) with every check that the
clock tree can change except routing, whose tiles took 2 h 28 min in run r06 and would not
have ended in the session. Bench and goals ran as well. Coverage, mutants and rtl depend only
on the RTL and the bench, which are those of r06, and were not run again. The clocks, sdc,
constrained and exceptions checks were not run, for the reason in ``signoff/pending``. Lines of
the run::

    PASS  size         2 of 2 items passed, 86 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  structure    7 of 7 items passed, 153 s
    PASS  bench        15 of 15 items passed, 289 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  placement    4 of 4 items passed, 322 s
    PASS  lvs          7 of 7 items passed, 848 s
    PASS  gatesim      24 of 24 items passed, 932 s
    PASS  drc          3 of 3 items passed, 1970 s
    PASS  crossings    4 of 4 items passed, 3256 s
    PASS  electrical   13 of 13 items passed, 5725 s
    PASS  parasitics   3 of 3 items passed, 5730 s
    PASS  slack        36 of 36 items passed, 5734 s
    PASS  corners      11 of 11 items passed, 5735 s
    PASS  grid         7 of 7 items passed, 5813 s
    PASS  power        3 of 3 items passed, 6758 s
    PASS  macros       15 of 15 items passed, 6763 s
    PASS  ir           2 of 2 items passed, 7071 s
            pass drop/VDD: 1.8327 % (at most 2), 12.8 mV at g_bank[2].u_bank.u_meta.u_macro
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=182.68 period_ns=1 setup_slack_ns=0.029449 hold_slack_ns=0.010435
    SIGNOFF PARTIAL termite_woc (not signed off): 19 passed; not run: lock, coverage, mutants, rtl,
            frozen, routing, antenna, clocks, sdc, constrained, exceptions, rebuilt, levels, faults, record

Worst slack of each mode and corner, from ``checks/worst_paths.py`` on the run's timing
folders, against r06:

============ ================ ================ ================ ================
Mode, corner Setup r06 (ps)   Setup r07 (ps)   Hold r06 (ps)    Hold r07 (ps)
============ ================ ================ ================ ================
func SS      +20.5            +29.4            +21.8            +21.1
func TT      +128.3           +131.6           +16.6            +19.6
func FF      +179.3           +180.5           +8.1             +10.4
shift SS     +58.6            +58.6            +21.8            +21.1
shift TT     +165.2           +166.6           +16.6            +19.6
shift FF     +223.8           +223.8           +8.1             +10.4
============ ================ ================ ================ ================

Our own checks on the final netlist passed: 16 scan chains flushed (24,326 flops), no control
output unknown after reset, SLVT at 13.18% of cells, and edge latency 9 cycles with a bank
spread of 0 in four starts of test=latency.

This layout is not part of release 1.1. Routing, the four audit-bound checks and a whole run
are still to be judged on it.
