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

A sign-off run on this build (every check that the clock tree can change, except routing) had not ended when this record was written.
