=======================
Termite-WOC release 1.1
=======================

Release 1.1 is commit 4d73b9b. Its sources and layout scripts are those of commit 88417c5,
whose clean-checkout build was judged in run r06 (``runs/r06_release_1_1``); commit 4d73b9b adds
the run record, ``runs/signoff.csv``, the pending rows and documents only. Later commits on main
change the clock tree (run r07) and are not part of this release. Every figure below
comes from r06. The block is **not signed off**. No single run has given a verdict line, because
a whole run on this block needs about nine hours, more than the six that a run has here. Run r06 judged the
block in three parts on one build: every check but clocks, sdc, constrained and exceptions with
``--record`` (SIGNOFF FAIL on goals alone, which lacked the die area because placement was left
out), placement, bench and goals (goals then passed, 6 of 6), and the four audit-bound checks, stopped
before their audits ended.

Closed
------

* Function: bench (twelve runs, 15 of 15 items), coverage (100% of lines and branches), gate-level runs on both
  netlists (24 of 24), equivalence of the RTL with the final netlist, structure and crossings.
* Layout: size (138,204 logic cells), placement, macros, grid, routing (0 violations, opens and
  shorts), DRC, LVS, parasitics and corners.
* Timing: slack in both modes at SS, TT and FF (setup +20.5 ps at SS, hold +8.1 ps at FF), and
  the electrical limits with a buffer at every port.
* IR drop: 1.83% on VDD and 1.31% on VSS against 2%, with the macro straps at 1.35 um. It
  failed in r04 at 3.97%.
* Power: 182.7 mW for the workload at TT, of which the macros take 126.6 mW (an estimate on the
  macros' typical views).
* Our own checks on the final netlist: scan flush of the 16 chains, no unknown control output
  after reset, SLVT share 13.75%, and the latency table (9 cycles, every bank).

Open
----

================================ ============================================================
Item                             Figure and cause
================================ ============================================================
clocks, sdc, constrained,        Not judged on the routed block. The command runs one timer
exceptions (``signoff/pending``, session at a time on this database and audits the 1,431 ports
``tool:``)                       one at a time in two passes, so the two audits need three to
                                 four hours each after six sessions of 13 to 17 minutes. The
                                 early run of ``make ci`` passes sdc, constrained and exceptions
                                 on the placed design with ideal clocks.
Port registers against the plan  42.7 ps from the mean clock arrival at SS and 16.3 ps at FF
                                 (flow), against the plan's 30 ps and the command's 50 ps. Two
                                 SRAM clock buffers load a BUFx4 of the AHB and ordering engine
                                 leaves. A fix landed after this release (run r07).
Mutants (``signoff/pending``)    25 of 30 general mutants caught, bar 26, after three attempts.
                                 The six survivors are traced in ``doc/verification.rst``.
Throughput from empty            Out is 2.0 with a standing backlog. From empty, seeds 1 to 20
                                 lose 42 picks in 4,000 cycles (worst 1.9980).
================================ ============================================================

Not run
-------

No whole run of the sign-off command ended, so ``--release`` was not run either. The audit-bound
checks above were not judged. The Murphi pipeline model has no GO counter limit. The hand-off
views are built by ``make views`` and not committed, so the command's ``rebuilt`` check has
nothing to compare. ``runs/signoff.csv`` holds the thirteen figures that parts 1 and 3 of r06 measured, and a
later whole run will also compare figures that it does not hold.
