=======================
Termite-WOC release 1.5
=======================

Release 1.5 is commit e492d17, with the sources and layout scripts of commit ac07eec. The
clean-checkout ``make signoff SIGNOFF_RECORD=--record`` of ac07eec is run r15
(``runs/r15_release_1_5``), and the commits after ac07eec add run records, ``runs/signoff.csv``
and documents only. Every figure below comes from r15 unless it names another run. The run ended
with the verdict line

::

    SIGNOFF OPEN termite_woc (not signed off): 26 passed; open: goals; not applicable: lock,
            frozen, antenna, rebuilt, levels, faults, record

so the block is **not signed off**. The cell goal of the recovery is missed and listed in
``signoff/pending``, and every other check that applies passed, the power goal among them. Our
own checks and the comparison of the Liberty views with the routed block, which ``make signoff``
runs after the command, passed too.

Release 1.5 has the RTL and the layout of release 1.4. Its work went into the ordering engine
(run r14): a census of its per-stream fields and three designs at unit synthesis, of which the
one that cleared the redraw was reviewed, modelled, routed and checked, and then not merged,
because it moved the mutant draw below the bar for a gain of 1.4% in the block.

Changes since release 1.4
-------------------------

Release 1.4 was commit e353037, with the sources and layout of commit c0876e1 (run r13). Release
1.5 keeps the function, limits, outline, latencies and throughput, and the bench and its cases.

* The clock tree script says where the root buffer stands (near the middle of the die, 98.6 um
  south of the ``clk`` pin) and why it stays there, and its clock report gives the root's offset
  from the pin. Three layouts with the root or a buffer beside the pin made the insertion delay
  longer at every corner (run r15 record). The layout is that of release 1.4, byte for byte.
* Run r14 measured the ordering engine and tried three designs (``runs/r14_ordering_engine``).
  None is merged. The specification's Power and area section, ``signoff/pending`` and
  ``doc/verification.rst`` say what limits the count and which faults the bench missed under the
  changed draw. Review rows J1 to J5 are those of the design that was not merged.
* ``doc/integration.rst`` gives the clock pin's load with its cause.

===================================== ====================== ======================
Figure                                Release 1.4 (r13)      Release 1.5 (r15)
===================================== ====================== ======================
Synthesized cells (``synth_cells``)   121,487                121,487
Best design tried, with the macros    121,505 (entry table)  119,848 (one channel,
                                                             not merged, run r14)
Power of test=workload at TT          127.46 mW              127.46 mW
Setup WNS at SS                       +39.2 ps               +39.2 ps
Hold WNS at SS / TT / FF              +24.8 / +18.4 / +6.9   +24.8 / +18.4 / +6.9
Port registers from the mean, worst   10.9 ps                10.9 ps
Static IR drop, VDD / VSS             0.89% / 0.61%          0.89% / 0.61%
Liberty arcs over 2 ps                0 of 24                0 of 24
Sign-off database (final DEF)         230.5 MB               230.5 MB
Mutants, general / control            26 of 30 / 19 of 20    26 of 30 / 19 of 20
Whole run after the build             2 h 54 min             2 h 50 min
===================================== ====================== ======================

Closed
------

* Function: bench (twelve runs, 15 of 15 items), coverage (100% of lines and branches),
  gate-level runs on both netlists (24 of 24), equivalence of the RTL with the final netlist,
  structure, crossings and mutants (26 of 30 general, 19 of 20 control).
* Layout: size, placement, macros, grid, routing, DRC, LVS, parasitics and corners.
* Timing: slack in both modes at SS, TT and FF, the electrical limits and the SDC audit of both
  modes.
* Clock: the port registers lie 8.5 ps from the mean register arrival at SS, 10.3 ps at TT and
  10.9 ps at FF, against the plan's 30 ps and the command's 50 ps; skew 30.0 ps, slew 30.0 ps.
  The root buffer's place is decided and documented, with the ``clk`` pin's load of 16.1 fF at
  SS and 16.5 fF at FF (``doc/integration.rst``).
* Power goal: 127.46 mW against 128.2 mW.
* Hand-off views: the 24 compared arcs lie within 2 ps of the routed block at SS and FF.
* Our own checks on the final netlist: scan flush of the 16 chains (24,347 flops), no unknown
  control output after reset, SLVT share 11.74%, and the latency table (9 cycles, every bank).
* The two-state runs from empty that release 1.4 left out (42 lost picks over seeds 1 to 20, as
  on release 1.2; run r15 record).

Open
----

================================ ============================================================
Item                             Figure and cause
================================ ============================================================
Synthesized cells (goal)         121,487 against 111,000, after three designs of the entry
                                 table (run r12) and three of the ordering engine (run r14).
                                 The best, one broadcast channel for retirement and release,
                                 gave 119,848 with the macros (121,505 in release 1.4) and is
                                 not merged (mutant bar). The per-stream fields take about
                                 three cells a bit (17,668 cells in the engine) and only less
                                 state would shrink them, which changes the state table.
Faults the bench misses          Under the draw of run r14's changed RTL, an inverted
                                 next-record valid bit of tracker 39 and an inverted signature
                                 bucket of one tracker survived, in code that is the same in
                                 this release (``doc/verification.rst``). The bench is locked.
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
                                 throughput-seeds``, as on releases 1.2 and 1.3, and 42 picks
                                 (worst 1.9980 at seed 4, 4 seeds clean) in the two-state
                                 simulator that the sign-off command uses (run r15 record).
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

``--release`` was not run, since the cell goal is open and nothing may be open there. The
hand-off views are built by ``make views`` and not committed, so the command's ``rebuilt`` check
has nothing to compare. The Murphi pipeline model has no GO counter limit and no banks; it lets
the younger of any two events wait instead. The models were not rerun for this release, whose
RTL is that of release 1.4 (run r12 ran them; run r14 ran them on the design that was not
merged). The clocks check of the three layouts with the root buffer beside the pin was not run;
they were timed by extraction and the flow's own reports only.
