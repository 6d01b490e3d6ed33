r22: a GO counter for every counted epoch after a publish
=========================================================

Release 1.8 (run r21) still let one stream's fences hold every other stream at the ports in two
cases. With a 1,000-cycle GO on one stream, eight writes, a fence and two publishes P1 and P2
behind it held the ports for 373 to 463 of 4,000 cycles, against none without the fence, and a
publish followed by 256 fences of one ID held them for 1,150 to 1,178 cycles. This run changed
how the ordering engine counts the epochs after a publish, built one layout of the result and
ran the checks of the sign-off command on it in runs with ``--only``, side by side.

Cause
-----

``go2`` counted one epoch at a time. A publish stamped while ``go2`` still counted the epoch
after an earlier publish opened a tail without a counter, and its later writes parked until the
retirement of the head handed ``go2`` on. A fence at a full count that closed go2's epoch opened
a parked tail too, and there the retirement freed ``go2``, because the old depth fell to 1, so
the writes waited until their tail became the second, after P1's GO. Parked writes hold their
bank entries, and behind the slow GO they filled the banks.

Design
------

Every publish stamped at n of 2 to 7 now opens a counted tail, and a fence at a full count that
closes a counted tail opens another, so while the old depth is 2 or more the tail is always
counted. A first RTL gave every ring slot a counter, a counted bit and a full flag. Unit synthesis
of the ordering engine then gave 72,242 cells against 43,993 for release 1.8, which would have
put the block near 158,000 cells, over the bar of 150,000. The second RTL keeps ``go2`` for the
counted tail and five decrement-only counters for the closed counted epochs, by position (2 to
6), with no full flag. The count moves from ``go2`` into the closed counter in the cycle after the
stamp that closed the tail, with the increments still on their way, and the closed counters
shift down one position at each retirement. ``go1`` takes the new second's count from the closed
counter or ``go2`` and forms its flag from it. A publish on lane 1 waits a cycle behind a lane 0
request of its stream that opens a counted tail, so one count a cycle moves. Unit synthesis gave
58,179 cells and 9,479 registers (2,244 more than release 1.8).

A reviewer with no part in the change worked cases through the specification and the change by
hand (rows O1 to O5 of ``doc/design_review.rst``). O1 is the cost above; O2 to O5 changed the
text, among them that go1's flag is formed from the count it takes rather than copied (O3).

The pipeline model keeps a counter for each counted epoch behind the constant ``SLOT_COUNTERS``.
``make model`` ran all 36 runs as expected (longest 225 s). The new runs pipeline_go2_busy and
pipeline_full_count_go2 end with the two cases as counterexamples on release 1.8's rule (a write
after a publish parked at an old depth of 3 and of 2), and pipeline_full_count_counted passes on
the new rule.

Bench
-----

The fences run drives both cases against the same saved traffic without the fence at cycle 8,
and go_limit fills a counted tail behind two publishes to the limit of ``go2``
(``doc/verification.rst``). Seeds 0 to 4 in the sign-off command's simulator, control and fence
run:

============================== ============================== ==============================
Case                           release 1.8                    this run
============================== ============================== ==============================
two publishes behind a fence   held 0 / 316 to 410 cycles;    held 0 / 0; equal longest
                               later writes over 300 cycles   waits; P2 leaves 14 to 17
                               0 / 381 to 435 (fails)         cycles later (bound 88)
publish and 256 fences         held 0 / 1,122 to 1,222;       held 0 / 0; equal longest
                               over 300 cycles 0 / 364 to     waits; last publish 23 to 40
                               430 (fails)                    cycles later (bound 51)
============================== ============================== ==============================

Release 1.8 also fails the window run at offset -1 (W leaves 11 cycles after acceptance, not 9)
and the counted tail phase of go_limit (ready falls with 454 writes of the epoch waiting).

Layout
------

The layout was built from the same scripts, outline, floorplan, grid and pins by ``make
build/layout/final.gds views`` at eight threads, in 7 minutes from synthesis, in a folder of its
own (the commit's tree with its own ``build``). Checksums: synthesized netlist 5467122, final
netlist 4906b6f, final DEF e36ba05, GDS 249a561 (first seven digits of the MD5).

============================ =============== ===============
Figure                       r21             r22
============================ =============== ===============
Synthesized cells (size)     130,359         142,787
Registers                    25,066          27,310
Setup WNS after routing, SS  +21.6 ps        +10.2 ps
Hold WNS after routing       -23.0 ps (SS),  -26.0 ps (SS), -21.2 ps (FF)
                             -21.1 ps (FF)
Hold WNS after the ECO round +4.4 ps         +9.6 ps
Global route overflow        0               0
Router violations            0               0
============================ =============== ===============

The tree builder placed its root buffer 88.7 um from the ``clk`` pin (13.1 um in r21), so the pin
load in the Liberty views is 13.9 fF at SS and 14.3 fF at FF (3.9 and 4.3 fF in r21), and the
insertion delay is 330.7 ps at SS (``max_clock_tree_path``, 346.0 ps in r21). The clock tree
stage's report puts the port registers 10.5 ps (SS) and 14.5 ps (FF) from the mean arrival.
Detailed placement reported 57.9% utilization. ``make finish`` drew ``layout.png`` and
``routed.png``.

Sign-off
--------

The checks ran on the one layout of this run, from that folder, in runs with ``--only``::

    signoff run signoff/termite_woc.toml --only sdc,constrained,exceptions,clocks -j 4 --out .../audit
    signoff run signoff/termite_woc.toml --only size,placement,structure,grid,equiv,crossings,lvs,
        parasitics,electrical,slack,corners,ir,macros,routing,rtl,lock,design -j 6 --out .../layout
    signoff run signoff/termite_woc.toml --only drc -j 4 --out .../drc
    signoff run signoff/termite_woc.toml --only parasitics,slack,corners,electrical -j 2 --out .../timing
    signoff run signoff/termite_woc.toml --only size,routing,antenna,ir,lvs,rtl -j 2 --out .../layout3
    signoff run signoff/termite_woc.toml --only bench,coverage,gatesim,mutants,power,goals -j 3 --out .../func

The kernel's out-of-memory killer ended the second run after eight checks, and a first try of the
remaining layout checks, while the audits' two timer sessions and the other runs shared the 48
GB. Their printed results stand, and the rest ran again at two jobs. The ``lock`` check has no
locked limits to compare outside the project's own checkout and printed N/A there; it passed in
the landing test. Lines, notes left out but those quoted::

    (layout, killed after equiv)
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed, 45 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  placement    4 of 4 items passed, 84 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  grid         7 of 7 items passed, 117 s
    PASS  macros       15 of 15 items passed, 146 s
    PASS  crossings    4 of 4 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 247 s

    (drc)
    PASS  drc          3 of 3 items passed, 1816 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others

    (timing)
    PASS  electrical   13 of 13 items passed, 2762 s
    PASS  parasitics   3 of 3 items passed, 2765 s
    PASS  slack        36 of 36 items passed, 2769 s
    PASS  corners      11 of 11 items passed, 2770 s
    figures: period_ns=1 setup_slack_ns=0.02415 hold_slack_ns=0.008765

    (layout3)
    PASS  size         2 of 2 items passed, 50 s
    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 543 s
    PASS  rtl          7 of 7 items passed, 2210 s
            note: not a full proof: 87 of 85999 compare points rest on 20000 random cycles
    PASS  routing      6 of 6 items passed, 2308 s
    PASS  ir           2 of 2 items passed, 2355 s
    figures: synth_cells=1.4279e+05 wire_length_um=1.8846e+06

    (func)
    PASS  coverage     3 of 3 items passed, 3324 s
    PASS  power        3 of 3 items passed, 3473 s
    PASS  bench        15 of 15 items passed, 3480 s
    PASS  gatesim      24 of 24 items passed, 3683 s
    PASS  mutants      2 of 2 items passed, 4552 s
    FAIL  goals        4 of 7 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
            fail power_mw: 130.61 (at most 128.2)
            error synth_cells: this run measured no figure synth_cells; ...
    figures: bench_in_sectors_per_cycle=2 bench_out_sectors_per_cycle=2
            bench_edge_latency_max_cycles=9 bench_bank_latency_spread_cycles=0 power_mw=130.61

Worst slacks of the slack check:

====== ============================================= ============================================
Corner Setup (func)                                  Hold
====== ============================================= ============================================
SS     +24.2 ps (``u_ahb.hrdata_q[3]`` from          +22.6 ps (scan path between two trackers'
       ``ahb_hready``)                               state)
TT     +125.9 ps                                     +16.5 ps
FF     +180.1 ps                                     +8.8 ps (``u_order.ring_address_q`` to the
                                                     odd ring macro's address)
====== ============================================= ============================================

The function run held no size or placement check, so the goals check there lacked two figures.
A run of size, placement, bench, power and goals then gave::

    PASS  size         2 of 2 items passed, 43 s
    PASS  placement    4 of 4 items passed, 66 s
    PASS  bench        15 of 15 items passed, 472 s
    OPEN  goals        6 of 8 items passed, 0 s
            fail synth_cells: 1.4279e+05 (at most 1.11e+05) [open: ...]
            fail power_mw: 130.61 (at most 128.2) [open: ...]
    figures: ... synth_cells=1.4279e+05 die_area_um2=64705 core_area_um2=63581 cell_area_um2=22896
            power_mw=130.61

Static IR drop is 1.13% (7.89 mV) on ``VDD`` and 0.69% (4.86 mV) on ``VSS``. Coverage is 100% of
lines and branches. The first mutant draw caught 26 of 30 general mutants and 17 of 20 control
mutants; the survivors are traced in ``doc/verification.rst``. The workload drew 130.61 mW at TT,
of which the macros take 77.7 mW and the standard cells 52.9 mW (clock 12.1, sequential 23.1,
combinational 17.7 mW), against 127.99 mW in r21, so the power goal of 128.2 mW is missed and
listed in ``signoff/pending``. The closed counters sit behind the clock gates of their groups of
eight trackers, which the workload keeps open. A trial layout of the same RTL in which the closed
counters load only while one holds a count or one is loaded (synthesis then gave them 280 clock
gates of their own, 143,277 cells, flow setup +7.1 ps and hold +8.7 ps after the ECO round) drew
129.63 mW in the power check: sequential power fell by 1.9 mW, combinational power rose by 0.8
mW and clock power by 0.2 mW. That is still over the goal, so the trial was not merged and had
no other check.

The landing test's early run on the placed DEF of the same netlist ran the three SDC audits in
210 s and passed them (sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3 items). On the
routed layout the SDC audits with the clock check started at 23:39 and were stopped at 02:03,
unfinished.
After the timing sessions, the audits had timed 453 ports of the func mode and 492 of the shift
mode in 111 minutes, in the first of two passes over the 1,403 ports (about four a minute), so
a run would take some eleven hours. The port registers, skew, clock slew and the three audits
have no figure for this run.

The first mutant draw left general survivors 4, 23, 24 and 25 and control survivors 93, 103 and
107. The window run then got three cases for 25, 93 and 103 (commit 2592c54), and the function
checks ran again on the same layout::

    signoff run signoff/termite_woc.toml --only bench,coverage,gatesim,mutants -j 6 --out .../func2

    PASS  bench        15 of 15 items passed, 1239 s
    PASS  coverage     3 of 3 items passed, 1239 s
    PASS  gatesim      24 of 24 items passed, 1760 s
    PASS  mutants      2 of 2 items passed, 2319 s
            note: survivor 4, 23, 24, 25 (all); survivor 93, 107 (control)

So 103 is caught. 25 and 93 failed the new cases on copies of the RTL that changed every tracker,
but the command's draw changes one tracker (37 and 25), and each case ran one offset a tracker,
which missed the cycle that exposes them. With every tracker running the offsets around it
(commit 561f609) the landing test's sign-off part gave::

    PASS  bench        15 of 15 items passed, 523 s
    PASS  coverage     3 of 3 items passed, 611 s
    PASS  mutants      2 of 2 items passed, 1579 s
            note: survivor 4, 23, 24 (all); survivor 107 (control)

so the draw stands at 27 of 30 general (90%) and 19 of 20 control (95%) mutants. A gate-level run on both netlists of this run with that testbench gave ``PASS  gatesim  24 of 24
items passed, 943 s``.

Our own checks on the final netlist passed: scan flush of the 16 chains (27,309 flops, chains of
1,706 and 1,707), no unknown control output after reset in the RTL and the synthesized netlist,
SLVT share 12.45%, and the latency table (9 cycles at every bank, 4 from pick to east, four starts
of test=latency on the final netlist). ``make views-compare`` put the 24 compared arcs of both
Liberty views within 0.89 ps of the routed block (``link0_valid``, late fall, at SS). ``make
throughput-seeds`` gave 2.0000 in and out with a standing backlog and 1.9988 out from empty at
worst, with 49 lost picks over seeds 1 to 20, as on release 1.8.
