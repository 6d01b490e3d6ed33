r18: release 1.6 candidate, whole sign-off run, SDC audits too slow to end
==========================================================================

Commit f62fe83 in a clean clone, whose sources and layout scripts are those of commit d035d83
(the commits after it add run records and documents only). ``make signoff
SIGNOFF_RECORD=--record`` built the block from synthesis to GDS and the hand-off views in 11
minutes (17:23 to 17:34) and started the whole sign-off at ten jobs, with nothing else running
on the machine but the short simulations and model runs named below. The synthesized netlist and
the final DEF (without its header) are those of runs r16 and r17 byte for byte, so the layout is
that of ``runs/r16_order_groups/layout.png``, and the IR drop files equal r17's.

By 18:45 (71 minutes into the sign-off) every check had ended and passed except the four that
wait on the two SDC audits (sdc, constrained, exceptions, clocks). The audits are one
single-threaded timer session for each mode, and they started at 18:23. When this record was
written (22:05) neither had ended. The command times the ports one at a time, in two passes
(before and after the SDC's path exceptions). From 20:52 to 21:08 each audit wrote 156 lines (78
west ports, a setup and a hold line for each), about 5 ports a minute or 12 s a port with the
routed parasitics; the func audit was then at ``gpu1_req_data[203]``, port 508 of the pass's
1,403, and it took the other 895, the east, link and scan ports among them, at about 19 a minute
until 22:02, when its first pass ended, 3 h 39 min into the session. The shift audit had started
its second pass by then. In the early run the whole audit of the placed layout takes 3.5
minutes. If the second pass takes as long as the first, each audit needs about 7 h, against the
6 h that patience 6 gives a timer session, so the four checks cannot end within this run. Run
r15, on a faster machine, ended the same audits of the release 1.5 layout 2 h 50 min after its
sign-off began, and the checks of r18 that ended did so about 2.7 times later than in r15 (lvs at
1,525 s against 571, ir at 3,212 s against 1,135). The four checks are listed in ``signoff/pending`` with reasons that start with "tool:", since no
whole run on this machine can judge them.

The command had printed no verdict line when this record was written, so ``runs/signoff.csv``
was not rewritten, our own checks after the command (scan flush, four-state, SLVT share, latency
table, Liberty comparison) had not run, and there is no release 1.6.

Sign-off
--------

Lines of the run that had ended (``build/signoff/termite_woc``), notes left out but for those
quoted below. The lock check compares the limits with a locked copy that the clean clone did not
have beside it, and was not applicable::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 92 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  placement    4 of 4 items passed, 143 s
    PASS  structure    7 of 7 items passed, 166 s
    PASS  grid         7 of 7 items passed, 205 s
    PASS  crossings    4 of 4 items passed, 378 s
    PASS  equiv        6 of 6 items passed, 588 s
    PASS  lvs          7 of 7 items passed, 1525 s
    PASS  bench        15 of 15 items passed, 1924 s
    PASS  macros       15 of 15 items passed, 2086 s
    PASS  coverage     3 of 3 items passed, 2087 s
    PASS  gatesim      24 of 24 items passed, 2343 s
    PASS  power        3 of 3 items passed, 2434 s
    PASS  electrical   13 of 13 items passed, 2945 s
    PASS  parasitics   3 of 3 items passed, 2951 s
    PASS  slack        36 of 36 items passed, 2960 s
    PASS  corners      11 of 11 items passed, 2963 s
    PASS  ir           2 of 2 items passed, 3212 s
    PASS  rtl          7 of 7 items passed, 3519 s
            note: not a full proof: 100 of 77575 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3826 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4129 s
    PASS  routing      6 of 6 items passed, 4240 s

The 22 checks that ended are those that ended in r17, with the same results. The mutant survivors
are 4, 21 and 22 (general) and 103 (control), 27 of 30 and 19 of 20 caught.

Figures
-------

===================================== ====================== ======================================
Figure                                r15 (1.5)              r18 (1.6 candidate)
===================================== ====================== ======================================
synth_cells                           121,487                123,345 (123,363 with the macros)
Setup slack, SS / TT / FF (func)      +39.2 / +144.2 /       +28.8 / +136.1 / +187.3 ps (r16 trial
                                      +197.5 ps              on this layout; slack passed in r18)
Hold slack, SS / TT / FF              +24.8 / +18.4 / +6.9   +21.4 / +12.9 / +4.5 ps (r16 trial)
                                      ps
power_mw (TT, test=workload)          127.46 mW              127.46 mW (r16 trial; power passed in
                                                             r18, 127 mW in the IR report)
Static IR drop, VDD / VSS             0.89% / 0.61%          1.21% (8.45 mV) / 0.63% (4.40 mV)
Register clock arrivals after the     335.0 / 197.9 ps mean  339.3 / 198.3 ps mean, port
tree stage, SS / FF                   (clocks check, routed) registers 15.5 / 9.2 ps from it
                                                             (flow's clock report, before routing)
Liberty ``clk`` insertion, SS         276.3 to 333.8 ps      280.3 to 332.9 ps rising
Liberty ``clk`` insertion, FF         161.9 to 201.5 ps      165.0 to 195.7 ps rising
``clk`` pin load, SS / FF             16.1 / 16.5 fF         14.2 / 14.6 fF
Mutants, general / control            26 of 30, 19 of 20     27 of 30, 19 of 20
===================================== ====================== ======================================

The Liberty figures are ``min_clock_tree_path`` and ``max_clock_tree_path`` at the smallest input
transition in the views that ``make signoff`` built from the routed block. The clock root stands
88.7 um south and 0.2 um east of the ``clk`` pin (the tree stage's report).

Workload from an empty block
----------------------------

``make throughput-seeds`` on the RTL of this candidate (the working tree at commit f62fe83, 19:00),
with the prefill and from empty, in the four-state simulator::

    prefill  in: min 2.0000 mean 2.0000 over 20 seeds
    prefill out: min 2.0000 mean 2.0000 over 20 seeds
    empty    in: min 2.0000 mean 2.0000 over 20 seeds
    empty   out: min 1.9988 mean 1.9994 over 20 seeds
    empty lost picks: 49 in all, mean 2.5, worst 5, 2 of 20 seeds clean
    throughput-seeds: PASS every seed sends at least 2 sectors a cycle after the prefill

The bench's own seed 0 loses 2 picks from empty. The same workload from empty (``+prefill=0``),
seeds 1 to 20, on the bench that this run's bench check built with the command's two-state
simulator, with the lost picks counted as the sectors short of 8,000 in the 4,000-cycle window
(the bench's verdict is FAIL in each run that loses one, since the output then falls under 2.0)::

    seed   1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20
    lost   1  3  2  8  0  3  2  1  0  3  0  0  2  3  3  2  5  1  1  2

42 picks in all, worst 1.9980 at seed 4, and 4 seeds clean. Both tables equal those of releases
1.3 to 1.5 seed for seed, and the input rate is 2.0000 in every run.

Coverage
--------

The coverage check passed, and its list of what the bench does not reach held one branch,
``rtl/woc_order.sv`` line 256 (``if (fence_close && upper)``): a full fence count of an upper ID,
one that shares its tracker with the ID 40 below it, closing the tail. After the run the limits
run gained its full-count phase for ID 44 (commit 4387568). It fails on a copy of the RTL that
restarts the upper count at 0 instead of 1 when the tail closes (301 of 302 fences completed),
passes on the RTL, and ``signoff run --only lock,design,bench,coverage,mutants`` on the new
bench gives 100% of lines and branches and catches 27 of 30 general and 19 of 20 control mutants,
with the same four survivors. The sign-off of this record is of the bench before
that phase.

Model
-----

``make model`` in the working tree (19:47 to 20:16, four threads, beside the two audits) ended
with all 27 runs as expected, after the arrival-queue run was cut in two (``model/README.rst``).

Not run
-------

The sdc, constrained, exceptions and clocks checks, the goals and record, and our own checks
after the command had no result. ``--release`` was not run.
