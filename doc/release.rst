=======================
Termite-WOC release 1.3
=======================

Release 1.3 is commit 1456b86. Its sources and layout scripts are those of commit
740e4ee, whose clean-checkout ``make signoff SIGNOFF_RECORD=--record`` is run r11
(``runs/r11_release_1_3``); the commits after 740e4ee add run records, ``runs/signoff.csv``
and documents only. Every figure below comes from r11 unless it names another run. The run
ended with the verdict line

::

    SIGNOFF OPEN termite_woc (not signed off): 26 passed; open: goals; not applicable: lock,
            frozen, antenna, rebuilt, levels, faults, record

so the block is **not signed off**: the two goals of the recovery are missed and listed in
``signoff/pending``, and every other check that applies passed. ``record`` is not applicable
because the run wrote ``runs/signoff.csv`` with ``--record``.

Changes since release 1.2
-------------------------

Release 1.2 was commit 7b6af8a, with the sources and layout of commit c29fc54 (run r08). Release
1.3 keeps the function, limits, outline, latencies and throughput, and recovers power. The bench
and its cases are those of release 1.2.

* Synthesis infers clock gates where at least eight register bits share an enable: 1,307 ICGs
  take over the enable multiplexers of 6,806 register bits. The layout's scan swap wires their
  test enable to ``scan_en``.
* Every macro clock is gated by the macro's own enable inside its wrapper (RTL change, review
  rows H1 and H2). The clock tree feeds each macro gate where it fed the SRAM buffer, and sizes
  it to ICGx4.
* Synthesis may use the thin inverting cells (xp sizes of INV, NAND, NOR, AOI and OAI gates),
  each cell it still leaves out with its reason in ``flow/flow.mk``.
* The sign-off configuration has goals on ``synth_cells`` and ``power_mw``.

The trials behind these choices are in ``runs/r10_recovery_trials`` and the plan in the
specification, section Power and area.

=================================== ====================== ======================
Figure                              Release 1.2 (r08)      Release 1.3 (r11)
=================================== ====================== ======================
Synthesized cells (``synth_cells``) 138,786                135,404
Logic cells (size)                  138,204                134,925
Clock gates                         42                     1,375 (68 in the RTL)
Power of test=workload at TT        182.7 mW               129.4 mW
Macros (limits' 53.0 mW included)   126.6 mW               77.7 mW
Standard cells                      56.1 mW                51.7 mW
Clock network                       10.8 mW                12.5 mW
Static IR drop, VDD / VSS           1.83% / 1.31%          0.85% / 0.68%
Setup WNS at SS                     +29.4 ps               +28.5 ps
Hold WNS at FF                      +10.4 ps               +2.9 ps
Port registers from the mean, SS    15.2 ps                22.8 ps
Sign-off database (final DEF)       264.3 MB               259.0 MB
Mutants, general / control          25 of 30 / 19 of 20    26 of 30 / 19 of 20
Whole run after the build           3 h 34 min             3 h 12 min
=================================== ====================== ======================

Closed
------

* Function: bench (twelve runs, 15 of 15 items), coverage (100% of lines and branches),
  gate-level runs on both netlists (24 of 24), equivalence of the RTL with the final netlist,
  structure, crossings and mutants (26 of 30 general, 19 of 20 control).
* Layout: size, placement, macros, grid, routing, DRC, LVS, parasitics and corners.
* Timing: slack in both modes at SS, TT and FF, the electrical limits and the SDC audit of both
  modes.
* Clock: the port registers lie 22.8 ps from the mean register arrival at SS, 16.1 ps at TT
  and 11.6 ps at FF, against the plan's 30 ps and the command's 50 ps; skew 36.6 ps, slew 30.3 ps.
* IR drop: 0.85% / 0.68% against 2%.
* Our own checks on the final netlist: scan flush of the 16 chains (24,326 flops), no unknown control output
  after reset, SLVT share 13.40%, and the latency table (9 cycles, every bank).

Open
----

================================ ============================================================
Item                             Figure and cause
================================ ============================================================
Synthesized cells (goal)         135,404 against 111,000, after three attempts (run
                                 r10). Inferred gates gave 132,229, the thin inverting cells
                                 add 3,283 for 2.3 mW less, and no setting of synthesis went
                                 lower. Most cells are the scheduler's per-entry compares and
                                 logic, which only a new RTL of its entry table would shrink.
Standard-cell power (goal)       51.7 mW against 50.5 mW, after three attempts
                                 (inferred gates 53.8, gated macro clocks 54.0, thin cells
                                 51.7 mW in run r10). ``power_mw`` is 129.4 mW against the
                                 bound of 128.2 mW (the macro figure of 77.7 mW plus 50.5).
Hold margin at FF                +2.9 ps at ``gpu0_req_data[0]``, against +10.4 ps in release
                                 1.2. It passes.
Liberty model, one arc           ``make views-compare`` fails at SS: the rising setup arc of
                                 ``gpu0_req_valid`` is 2.62 ps more optimistic than the
                                 routed block (tolerance 2 ps, 1.92 ps at FF). Cause not
                                 known; the other 23 arcs are within 0.97 ps.
Equivalence on random cycles     72 of 77,050 compare points of the rtl check rest on 20,000
                                 random cycles; the check passes with that note.
Throughput from empty            Out is 2.0 with a standing backlog. From empty, seeds 1 to 20
                                 lose 49 picks in 4,000 cycles (worst 1.9988) in ``make
                                 throughput-seeds`` on the RTL of release 1.3, the same
                                 figures as on the RTL of release 1.2.
Power estimate                   The command adds the limits' full-activity SRAM power (53.0
                                 mW) to every macro whether its clock runs or not, so the
                                 macro figure is an upper estimate. Decap leakage is in no
                                 figure, because the kit gives decap cells no Liberty view.
================================ ============================================================

Not run
-------

``--release`` was not run, since the goals are open and nothing may be open there. Sign-off's
two-state simulator was not run from empty on the RTL of release 1.3 (42 picks on release
1.2). The hand-off views are built by ``make views`` and not committed, so the command's
``rebuilt`` check has nothing to compare. The Murphi pipeline model has no GO counter limit.
