=======================
Termite-WOC release 1.4
=======================

Release 1.4 is commit e353037, with the sources and layout scripts of commit c0876e1. The clean-checkout ``make signoff SIGNOFF_RECORD=--record`` of c0876e1 is run r13
(``runs/r13_release_1_4``), and the commits after c0876e1 add run records, ``runs/signoff.csv``,
notes of the tools and documents only. Every figure below comes from r13 unless it names another
run. The run ended with the verdict line

::

    SIGNOFF OPEN termite_woc (not signed off): 26 passed; open: goals; not applicable: lock,
            frozen, antenna, rebuilt, levels, faults, record

so the block is **not signed off**. The cell goal of the recovery is missed and listed in
``signoff/pending``, and every other check that applies passed, the power goal among them.
``record`` is not applicable because the run wrote ``runs/signoff.csv`` with ``--record``. Our own
checks and the comparison of the Liberty views with the routed block, which ``make signoff`` runs
after the command, passed too.

Changes since release 1.3
-------------------------

Release 1.3 was commit 1456b86, with the sources and layout of commit 740e4ee (run r11). Release
1.4 keeps the function, limits, outline, latencies and throughput. The bench and its cases are
those of release 1.3.

* The scheduler's entry table is new (specification, Entry table; run r12). The ordering engine
  stamps at most one entry event a bank in a cycle, so each entry has one write path. A release
  is matched on the stream alone, the picks come from priority trees that keep the old order,
  and the link tag's stream comes from the metadata word. The change was reviewed before its RTL
  (rows I1 to I6), and the pipeline model was changed and run first.
* The ECO round gives the input ports 10 ps of hold margin and mends only the ends that miss.
* The Liberty views correct the arcs that the model writer leaves out (paths through a full
  adder's carry-to-sum arc), and ``make signoff`` runs ``make views-compare`` after the command,
  so a release run fails on an optimistic model.
* ``make finish`` draws the layout without its wires (``layout.png``), which the README shows.
* ``make unit`` synthesizes one module on its own with the block's settings.

===================================== ====================== ======================
Figure                                Release 1.3 (r11)      Release 1.4 (r13)
===================================== ====================== ======================
Synthesized cells (``synth_cells``)   135,404                121,487
Logic cells (size)                    134,925                121,011
Power of test=workload at TT          129.37 mW              127.46 mW
Standard cells                        51.7 mW                49.9 mW
Clock network                         12.5 mW                11.3 mW
Static IR drop, VDD / VSS             0.85% / 0.68%          0.89% / 0.61%
Setup WNS at SS                       +28.5 ps               +39.2 ps
Hold WNS at SS / TT / FF              +5.4 / +7.0 / +2.9 ps  +24.8 / +18.4 / +6.9 ps
Worst input port hold at FF           +2.9 ps                +10.9 ps
Port registers from the mean, SS      22.8 ps                8.5 ps
Liberty arcs over 2 ps                1 of 24                0 of 24
Sign-off database (final DEF)         259.0 MB               230.5 MB
Mutants, general / control            26 of 30 / 19 of 20    26 of 30 / 19 of 20
Whole run after the build             3 h 12 min             2 h 54 min
===================================== ====================== ======================

Closed
------

* Function: bench (twelve runs, 15 of 15 items), coverage (100% of lines and branches),
  gate-level runs on both netlists (24 of 24), equivalence of the RTL with the final netlist,
  structure, crossings and mutants (26 of 30 general, 19 of 20 control).
* Layout: size, placement, macros, grid, routing, DRC (and a second draw with ``--seed 1``), LVS,
  parasitics and corners.
* Timing: slack in both modes at SS, TT and FF, the electrical limits and the SDC audit of both
  modes.
* Clock: the port registers lie 8.5 ps from the mean register arrival at SS, 10.3 ps at TT and
  10.9 ps at FF, against the plan's 30 ps and the command's 50 ps; skew 30.0 ps, slew 30.0 ps.
* Power goal: 127.46 mW against 128.2 mW, that is 49.9 mW of standard cells against 50.5 mW.
* Hand-off views: the 24 compared arcs lie within 2 ps of the routed block at SS and FF.
* Our own checks on the final netlist: scan flush of the 16 chains (24,347 flops), no unknown
  control output after reset, SLVT share 11.74%, and the latency table (9 cycles, every bank).

Open
----

================================ ============================================================
Item                             Figure and cause
================================ ============================================================
Synthesized cells (goal)         121,487 against 111,000, after three designs of the entry
                                 table at unit synthesis (run r12). Most of what is left is
                                 the per-entry compares of the retirement broadcast (about 40
                                 cells an entry) and the ordering engine's per-stream records
                                 and stamping lanes (about 28,000 cells), which this release
                                 does not change.
Bank wait, reach of the bench    The wait of an entry event for its bank is reached by the
                                 ordering run and random seed 1 only, and never beside a
                                 release. A directed run needs a change of the locked bench,
                                 and the limits allow no thirteenth run (row I1).
Mutant survivor 30               A found flag of bank 1's pick tree held at 1 changes a pick
                                 only after entry 63 with every eligible entry among 60 to
                                 62, which the bench never reaches (``doc/verification.rst``).
Equivalence on random cycles     107 of 77,113 compare points of the rtl check rest on 20,000
                                 random cycles (72 of 77,050 in release 1.3); the check passes
                                 with that note.
Throughput from empty            Out is 2.0 with a standing backlog. From empty, seeds 1 to 20
                                 lose 49 picks in 4,000 cycles (worst 1.9988) in ``make
                                 throughput-seeds``, as on releases 1.2 and 1.3.
Reset input in the views         The slow Liberty model gives ``rst_n`` a setup arc of about
                                 -253 ps, written from its maximum delay of 1,000 ps, which
                                 ignores clock latency. ``rst_n`` is asynchronous and is
                                 synchronized in the block, so the top should bound its wire
                                 by a maximum delay and not time it against that arc. It is
                                 not one of the compared ports and was not compared.
Power estimate                   The command adds the limits' full-activity SRAM power (53.0
                                 mW) to every macro whether its clock runs or not, so the
                                 macro figure is an upper estimate. Decap leakage is in no
                                 figure, because the kit gives decap cells no Liberty view.
================================ ============================================================

Not run
-------

``--release`` was not run, since the cell goal is open and nothing may be open there. Sign-off's
two-state simulator was not run from empty on the RTL of release 1.4. The hand-off views are
built by ``make views`` and not committed, so the command's ``rebuilt`` check has nothing to
compare. The Murphi pipeline model has no GO counter limit and no banks; it lets the younger of
any two events wait instead.
