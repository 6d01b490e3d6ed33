=======================
Termite-WOC release 1.2
=======================

Release 1.2 is commit 7b6af8a. Its sources and layout scripts are those of commit c29fc54,
whose clean-checkout ``make signoff SIGNOFF_RECORD=--record`` is run r08
(``runs/r08_release_1_2``); commits a8ed899 and 7b6af8a add the run record,
``runs/signoff.csv``, the pending rows and documents only. Every figure below comes from r08. The run ended with the
verdict line

::

    SIGNOFF OPEN termite_woc (not signed off): 26 passed; open: mutants; not applicable: lock,
            frozen, antenna, rebuilt, levels, faults, record

so the block is **not signed off**: the mutant bar is open, and it is the only check that
failed. The checks that were not applicable say why in the run record; ``record`` is not
applicable because the run wrote ``runs/signoff.csv`` with ``--record``.

Changes since release 1.1
-------------------------

Release 1.1 was commit 4d73b9b, with the layout of commit 88417c5 (run r06), judged in parts
because no whole run could end within six hours. Two layout changes followed, and no RTL,
constraint or bench change:

* The clock tree gives each SRAM group a second clock buffer beside the driver of its feed net
  (run r07). The port registers lie 9.7 ps from the mean clock arrival at SS and 7.7 ps at FF
  in the flow's report, against 42.7 and 16.3 ps in release 1.1.
* The rows are filled with decap cells before plain fillers: 232,291 fill instances in place of
  803,270. The sign-off command's database shrank from 390 MB to 264 MB, so its memory estimate
  admits two timer sessions side by side, both SDC audits run at once, and a whole run ends in
  3 h 34 min instead of about nine hours.

Closed
------

* Function: bench (twelve runs, 15 of 15 items), coverage (100% of lines and branches), gate-level
  runs on both netlists (24 of 24), equivalence of the RTL with the final netlist, structure and
  crossings.
* Layout: size (138,204 logic cells), placement, macros, grid, routing (0 violations, opens and
  shorts on 179,869 nets), DRC, LVS, parasitics and corners.
* Timing: slack in both modes at SS, TT and FF (setup +29.4 ps at SS, hold +10.4 ps at FF), the
  electrical limits with a buffer at every port, and the SDC audit of both modes (sdc 22 of 22,
  constrained, exceptions).
* Clock: the port registers lie 15.2 ps from the mean register arrival at SS, 10.4 ps at TT and
  7.6 ps at FF, against the plan's 30 ps and the command's 50 ps; skew 28.7 ps, slew 27.3 ps.
* IR drop: 1.83% on VDD and 1.31% on VSS against 2%.
* Power: 182.7 mW for the workload at TT, of which the macros take 126.6 mW (an estimate on the
  macros' typical views).
* Our own checks on the final netlist: scan flush of the 16 chains, no unknown control output
  after reset, SLVT share 13.18%, and the latency table (9 cycles, every bank).

Open
----

================================ ============================================================
Item                             Figure and cause
================================ ============================================================
Mutants (``signoff/pending``)    25 of 30 general mutants caught, bar 26, after three attempts.
                                 The six survivors are traced in ``doc/verification.rst``:
                                 four change no port within the interface contract, and two
                                 only reorder relaxed writes in a bank.
Equivalence on random cycles     96 of 77,024 compare points of the rtl check rest on 20,000
                                 random cycles (the scheduler's backlog levels and free-entry
                                 flags); the check passes with that note.
Throughput from empty            Out is 2.0 with a standing backlog. From empty, seeds 1 to 20
                                 lose 42 picks in 4,000 cycles (worst 1.9980), in
                                 ``make throughput-seeds`` on the RTL.
Macro power                      126.6 mW of macro power here and in r06, against 73.6 mW
                                 in r04. Traced after the release (r08 record, section
                                 Traced after the run): the command adds the
                                 specification's full-activity SRAM powers, 53.0 mW, to the
                                 macros' Liberty power of 73.6 mW, which r04's figure
                                 equals, so the figure is an upper estimate and the whole
                                 difference is that addition.
================================ ============================================================

Not run
-------

``--release`` was not run, since the mutant bar is open and nothing may be open there. The
Murphi pipeline model has no GO counter limit. The hand-off views are built by ``make views``
and not committed, so the command's ``rebuilt`` check has nothing to compare. The kit gives the
decap cells no Liberty view, so their leakage is in no power figure.
