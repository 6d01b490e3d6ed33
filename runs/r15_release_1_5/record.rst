r15: release 1.5, one whole sign-off run
========================================

Commit ac07eec in a clean clone. ``make signoff SIGNOFF_RECORD=--record`` built the block from
synthesis to GDS and the hand-off views in 5 minutes (23:57 to 00:02) and then ran the whole
sign-off at ten jobs, which ended with its verdict line 2 h 50 min after the command began
(02:52). Our own checks on the final netlist and the Liberty comparison followed and passed, and
make ended with status 0 at 02:53. The
synthesized netlist and the final DEF (without its header) are those of run r13 byte for byte,
since the RTL is that of release 1.4 and the clock tree script changed only in its comments and
its report. ``layout.png`` is the final layout without its wires, power grid and fill, and
``routed.png`` the same with its wires.

A first start of the same command, 20 minutes earlier, was stopped by the kernel's out-of-memory
killer four minutes into the sign-off, while two timing sessions of another check ran beside it.
Its build was thrown away, and the run above started again from a fresh clone with nothing else
running.

Clock root
----------

The tree builder puts the root buffer near the middle of the die, 98.6 um south and 4.3 um west
of the ``clk`` pin, so the pin drives about 100 um of wire and loads 16.1 fF at SS. Before this
run, three other places were built through routing, ECO and the views from the layout of
release 1.4, and the final database of each was extracted and timed at the three corners with
the SDC's driving cell (BUFx4) on ``clk``:

============================ ============ ===================== ============== ============= ========
Layout                       Pin load     Mean register         Port registers Liberty max   Setup SS
                             SS / FF (fF) arrival SS/TT/FF (ps) from the mean  clock tree    after
                                                                SS/TT/FF (ps)  path SS/FF    route
============================ ============ ===================== ============== ============= ========
Root near the centre (kept)  16.1 / 16.5  331.6 / 243.4 / 194.4 8.8/9.1/9.7    333.8 / 201.5 +39.2
Root moved beside the pin    3.2 / 3.7    349.6 / 268.2 / 221.9 12.7/8.8/10.0  375.4 / 238.1 +35.6
BUFx8 beside the pin         1.9 / 2.0    341.8 / 253.0 / 203.2 8.2/9.1/9.6    366.2 / 217.2 +28.5
BUFx16f beside the pin       3.2 / 3.7    333.7 / 248.3 / 200.4 9.6/9.6/10.0   355.6 / 213.5 +37.5
============================ ============ ===================== ============== ============= ========

A root at the pin drives the resistive trunk wire into the whole first level, and a buffer at the
pin adds a stage in front of the same wire, so each is later at every corner even with the
lighter load counted for the driver. The root stays where the builder puts it, and
``flow/cts.tcl`` now says so and writes the root's offset into its clock report. These
extractions read about 3.4 ps under the sign-off clocks check at each corner on the kept layout.

Sign-off
--------

Lines of the run (``build/signoff/termite_woc``), with most notes left out. The lock check
compares the limits with a locked copy that the clean clone did not have beside it, and was not
applicable::

    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  grid         7 of 7 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  bench        15 of 15 items passed, 220 s
    PASS  crossings    4 of 4 items passed, 236 s
    PASS  lvs          7 of 7 items passed, 571 s
    PASS  power        3 of 3 items passed, 738 s
    PASS  gatesim      24 of 24 items passed, 807 s
    PASS  macros       15 of 15 items passed, 996 s
    PASS  parasitics   3 of 3 items passed, 1010 s
    PASS  electrical   13 of 13 items passed, 1010 s
    PASS  slack        36 of 36 items passed, 1016 s
    PASS  corners      11 of 11 items passed, 1017 s
    PASS  ir           2 of 2 items passed, 1135 s
    PASS  drc          3 of 3 items passed, 1346 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 1417 s
            note: not a full proof: 107 of 77113 compare points rest on 20000 random cycles (u_ingress.next_entry_q[5][1], u_sched.g_table[0].backlog_q[0], u_sched.g_table[0].backlog_q[1] and 104 more)
    PASS  mutants      2 of 2 items passed, 1664 s
    PASS  routing      6 of 6 items passed, 1677 s
    PASS  exceptions   3 of 3 items passed, 10203 s
    PASS  constrained  19 of 19 items passed, 10204 s
    PASS  clocks       10 of 10 items passed, 10204 s
    PASS  sdc          22 of 22 items passed, 10205 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        7 of 8 items passed, 0 s
            fail synth_cells: 1.2149e+05 (at most 1.11e+05) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN termite_woc (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The only open item is the cell goal, listed in ``signoff/pending``. The mutant survivors are 4, 20,
21 and 30 (general) and 101 (control), as in run r13. The 17 figures that ``--record`` wrote to
``runs/signoff.csv`` are those of r13, digit for digit. Own checks after the command::

    scan-flush: PASS 16 chains, 24347 flops flushed
    four-state: PASS rtl: no control output is unknown after the reset
    four-state: PASS synth: no control output is unknown after the reset
    slvt-share: PASS 11.74% against 35%
    latency: PASS 4 starts of test=latency on the final netlist
    latency_table: PASS 8 banks in each of 4 logs, written to build/views/latency.rst
    liberty_compare: PASS 24 arcs within 2 ps of the routed block (0 through an SRAM)

The last line is printed once for each corner, slow and fast.

Figures
-------

Every figure equals run r13's, since the layout is the same:

===================================== ======================================
Figure                                r15 (1.5), as r13 (1.4)
===================================== ======================================
synth_cells                           121,487
Logic cells (size check), registers   121,011, 24,348
Setup slack, SS / TT / FF (func)      +39.2 / +144.2 / +197.5 ps
Hold slack, SS / TT / FF              +24.8 / +18.4 / +6.9 ps
Mean clock arrival, SS / TT / FF      335.0 / 246.8 / 197.9 ps
Port registers from the mean          10.9 ps at worst (bar 50, plan 30)
Clock skew, slew                      30.0, 30.0 ps
power_mw (TT, test=workload)          127.46 mW (macros 77.57, clock 11.35)
Static IR drop, VDD                   0.89%
Cell area, wire length                20,034 um2, 1,758,794 um
Sign-off database (final.odb)         230.5 MB
Liberty arcs over 2 ps                0 of 24
Mutants, general / control            26 of 30, 19 of 20
===================================== ======================================

The worst setup path at SS is ``ahb_hready`` into ``u_ahb.hrdata_q[4]`` (+39.2 ps) and the worst
hold path at FF ends at bank 7's data macro input ``wd_in[95]`` (+6.9 ps), as listed in the r13
record (``make worst-paths`` gives the same ten paths of each kind).

Two-state runs from empty
-------------------------

The workload from an empty block (``+prefill=0``) in the two-state simulator that the sign-off
command uses, on the RTL of this release, seeds 1 to 20, built with a counting monitor bound to
the ordering engine that drives nothing. The bench's verdict is FAIL in each run that loses a
pick, since the output then falls under 2.0::

    seed   1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20
    lost   1  3  2  8  0  3  2  1  0  3  0  0  2  3  3  2  5  1  1  2

42 picks in all, worst 1.9980 at seed 4, and 4 seeds clean, as release 1.2 gave. The input rate
is 2.0000 in every run.

Not run
-------

``--release`` was not run, since the cell goal is open. The three clock-root layouts were not
checked by the sign-off command. The hand-off views are built by ``make views`` and not
committed, so the command's ``rebuilt`` check has nothing to compare.
