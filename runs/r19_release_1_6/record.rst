r19: release 1.6, one whole sign-off run
========================================

Commit baad0ab in a clean clone, whose sources and layout scripts are those of commit d035d83 but
for the bench's phase of the full fence count of ID 44 (commit 4387568) and the pipeline model's cut
run (commit 15010a7). ``make signoff SIGNOFF_RECORD=--record`` built the block from synthesis to GDS
and the hand-off views in 10 minutes (22:49 to 22:59) and ran the whole sign-off at ten jobs on a
machine with 15 cores, 48 GiB and an AMD EPYC processor, which replaced the one of runs r17 and r18.
The command ended with its verdict line at 04:06, 5 h 07 min after it began (18,402 s), and our own
checks and the comparison of the Liberty views followed and passed; make ended with status 0 at
04:07. Beside it ran a landing test of the same commit in another clean clone (23:59 to 00:28,
passed) and two pictures of the final DEF. ``routed.png`` is the final layout with its wires. The
picture without wires, drawn by the same script as before, equals
``runs/r16_order_groups/layout.png`` byte for byte, so it is not committed again; the setup and hold
slacks at every corner equal those of r16 to the tenth of a picosecond.

The two SDC audits started at 23:35 and ended at 03:45 (shift) and 04:05 (func): each timer session
timed the 1,403 ports one at a time in two passes of about two hours each, the west ports at 6 to 7
a minute and the rest several times faster; the func audit's first pass ended at 01:52. The six hours that
patience 6 gives a timer session were enough on this machine, and not on that of r17 and r18 (about
7 h a mode).

Sign-off
--------

Lines of the run (``build/signoff/termite_woc``), notes left out but for those quoted below. The
lock check compares the limits with a locked copy that the clean clone did not have beside it,
and was not applicable::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 50 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 121 s
    PASS  placement    4 of 4 items passed, 128 s
    PASS  structure    7 of 7 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 466 s
    PASS  bench        15 of 15 items passed, 509 s
    PASS  crossings    4 of 4 items passed, 581 s
    PASS  grid         7 of 7 items passed, 593 s
    PASS  coverage     3 of 3 items passed, 727 s
    PASS  lvs          7 of 7 items passed, 997 s
    PASS  power        3 of 3 items passed, 1835 s
    PASS  gatesim      24 of 24 items passed, 1868 s
    PASS  macros       15 of 15 items passed, 2127 s
    PASS  electrical   13 of 13 items passed, 2196 s
    PASS  parasitics   3 of 3 items passed, 2200 s
    PASS  slack        36 of 36 items passed, 2212 s
    PASS  corners      11 of 11 items passed, 2216 s
    PASS  ir           2 of 2 items passed, 2399 s
    PASS  drc          3 of 3 items passed, 2604 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 2707 s
            note: not a full proof: 100 of 77575 compare points rest on 20000 random cycles
    PASS  routing      6 of 6 items passed, 2885 s
    PASS  mutants      2 of 2 items passed, 3012 s
    PASS  exceptions   3 of 3 items passed, 18398 s
    PASS  clocks       10 of 10 items passed, 18399 s
    PASS  constrained  19 of 19 items passed, 18400 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  sdc          22 of 22 items passed, 18402 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        7 of 8 items passed, 0 s
            fail synth_cells: 1.2334e+05 (at most 1.11e+05) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN termite_woc (not signed off): 26 passed; open: goals; not applicable: lock,
            frozen, antenna, rebuilt, levels, faults, record

The only open item is the cell goal, listed in ``signoff/pending``. The four checks that wait on
the audits (exceptions, clocks, constrained, sdc) each printed a note that nothing failed under
their pending rows, which listed them as open because no run on the earlier machine could end
the audits; the rows are removed. The mutant survivors are 4, 21 and 22 (general) and 103
(control), as in runs r17 and r18. ``--record`` wrote 17 figures to ``runs/signoff.csv``; against
release 1.5 the cell area, hold and setup slack, power, synthesized cells, timed endpoints and
wire length changed, as the layout is new. Own checks after the command::

    scan-flush: PASS 16 chains, 24501 flops flushed
    four-state: PASS rtl: no control output is unknown after the reset
    four-state: PASS synth: no control output is unknown after the reset
    slvt-share: PASS 10.79% against 35%
    latency: PASS 4 starts of test=latency on the final netlist
    latency_table: PASS 8 banks in each of 4 logs, written to build/views/latency.rst
    liberty_compare: PASS 24 arcs within 2 ps of the routed block (0 through an SRAM)

The last line is printed once for each corner, slow and fast; the largest difference is 0.83 ps
(``link0_valid``, late rising, slow corner).

Figures
-------

===================================== ====================== ======================================
Figure                                r15 (1.5)              r19 (1.6)
===================================== ====================== ======================================
synth_cells                           121,487                123,345
Logic cells (size check), registers   121,011, 24,348        122,826, 24,502
Setup slack, SS / TT / FF (func)      +39.2 / +144.2 /       +28.8 / +136.1 / +187.3 ps
                                      +197.5 ps
Hold slack, SS / TT / FF              +24.8 / +18.4 / +6.9   +21.4 / +12.9 / +4.5 ps
                                      ps
Mean clock arrival, SS / TT / FF      335.0 / 246.8 / 197.9  333.1 / 243.8 / 194.3 ps
                                      ps
Port registers from the mean          10.9 ps at worst       15.3 / 10.9 / 8.7 ps at SS / TT / FF
                                                             (bar 50, plan 30), 1,402 registers
Clock skew, slew                      30.0, 30.0 ps          29.9, 34.1 ps
power_mw (TT, test=workload)          127.46 mW (macros      127.46 mW (macros 77.42, clock 11.79)
                                      77.57, clock 11.35)
Static IR drop, VDD / VSS             0.89% / 0.61%          1.21% (8.45 mV) / 0.63% (4.40 mV)
Cell area, wire length                20,034 um2,            20,199 um2, 1,726,155 um
                                      1,758,794 um
Sign-off database (final.odb)         230.5 MB               227.3 MB
Liberty arcs over 2 ps                0 of 24                0 of 24
Mutants, general / control            26 of 30, 19 of 20     27 of 30, 19 of 20
Whole run after the build             2 h 50 min             5 h 07 min
===================================== ====================== ======================================

The worst setup path at SS runs from ``u_sched.g_table[1].state_q[53][2]`` to
``u_sched.g_table[1].backlog_q[2]`` (+28.8 ps), and the worst hold path at FF from bank 0's
``read_meta_q[39]`` into bank 2's scan input ``read_meta_q[28]/SI`` (+4.5 ps). The worst port
register is ``u_ahb.park_q[6]``, 15.3 ps after the mean at SS. Of the 127.46 mW, the command's
table of instance powers gives the 18 macros 24.42 mW on their Liberty views and the standard
cells 50.04 mW; the rest is the limits' full-activity SRAM power that the command adds to each
macro (``doc/integration.rst``).

Clock figures
-------------

The clocks check gives the routed figures that runs r17 and r18 could not: the port registers
lie 15.3 ps from the mean register arrival at SS, 10.9 ps at TT and 8.7 ps at FF, against the
flow's 15.5 and 9.2 ps after the tree stage (r18 record). The Liberty views of this run were
compared with the routed block (above) and not with those of r18, whose build was on the machine
that was replaced.
