=======================
Termite-WOC release 1.6
=======================

Release 1.6 is commit 858b4c3, with the sources and layout scripts of commit baad0ab. The
clean-checkout ``make signoff SIGNOFF_RECORD=--record`` of baad0ab is run r19
(``runs/r19_release_1_6``), and the commits after baad0ab add run records, ``runs/signoff.csv``
and documents only. Every figure below comes from r19 unless it names another run. The run ended
with the verdict line

::

    SIGNOFF OPEN termite_woc (not signed off): 26 passed; open: goals; not applicable: lock,
            frozen, antenna, rebuilt, levels, faults, record

so the block is **not signed off**. The cell goal of the recovery is missed and listed in
``signoff/pending``, and every other check that applies passed, the power goal among them.
Our own checks and the comparison of the Liberty views with the routed block, which ``make
signoff`` runs after the command, passed too.

Changes since release 1.5
-------------------------

Release 1.5 was commit e492d17, with the sources and layout of commit ac07eec (run r15). Release
1.6 changes the ordering rules where one stream's fences held every other stream at the ports,
and the moment at which three input events are counted. The limits, outline, latencies and
throughput are those of release 1.5.

* Same-sector order is kept by order group. A write is hit only by the buckets of the writes
  before its stream's last ordering point (a publish, or a fence stamped at n of 1 or 2), so a
  stream that writes spread sectors and fences behind a slow GO keeps charging early, and its
  parked writes no longer fill the banks and hold both ports (specification, Stamping, Early
  charging and Same-sector signatures).
* A fence whose own ID's count is full in a parked tail closes that tail into the ring as a
  publish would. A fence is held only where its stream would need a ninth epoch
  (specification, Back-pressure and What the block guarantees).
* ``WRITES_IN``, ``FENCES_IN`` and ``STATUS.BAD_ATTR`` count a request when the port register
  accepts it, whether or not it then waits in the joint queue (``doc/interface.rst``).
* The interface states when each counter includes its event, that ``LINK_CREDITS`` is written
  only while the block is idle, that ready is high in the first cycle out of reset, and that the
  host grants a publish only after its ownership request.
* The bench has a phase for each of the three faults, each seen to fail on release 1.5, and
  phases for the group buckets, five-epoch retirements and the full fence count of an ID that
  shares its tracker (``doc/verification.rst``). The reference model keeps same-sector order by
  order group.
* The pipeline model has the order-group signatures, the full-count close and a same-sector
  order check; every run ends as expected (``model/README.rst``). Review rows K1 to K6 are
  answered (``doc/design_review.rst``); K1 was a fault and is mended.
* The layout is built again with the release 1.5 scripts (run r16); the outline, floorplan,
  power grid and pins are unchanged.

===================================== ====================== ======================
Figure                                Release 1.5 (r15)      Release 1.6 (r19)
===================================== ====================== ======================
Synthesized cells (``synth_cells``)   121,487                123,345
Power of test=workload at TT          127.46 mW              127.46 mW
Setup WNS at SS                       +39.2 ps               +28.8 ps
Hold WNS at SS / TT / FF              +24.8 / +18.4 / +6.9   +21.4 / +12.9 / +4.5
Port registers from the mean, worst   10.9 ps                15.3 ps (SS)
Static IR drop, VDD / VSS             0.89% / 0.61%          1.21% / 0.63%
Liberty arcs over 2 ps                0 of 24                0 of 24
Sign-off database (final DEF)         230.5 MB               227.3 MB
Mutants, general / control            26 of 30 / 19 of 20    27 of 30 / 19 of 20
Whole run after the build             2 h 50 min             5 h 07 min
===================================== ====================== ======================

The whole run took longer on the machine of r19 because the command's SDC audits time the 1,403
ports one at a time, in two passes of about two hours each (run r19 record).

Closed
------

* Function: bench (twelve runs, 15 of 15 items, with the phases for the three faults of release
  1.5), coverage (100% of lines and branches), gate-level runs on both netlists (24 of 24),
  equivalence of the RTL with the final netlist, structure, crossings and mutants (27 of 30
  general, 19 of 20 control).
* Layout: size, placement, macros, grid, routing, DRC, LVS, parasitics and corners.
* Timing: slack in both modes at SS, TT and FF, the electrical limits and the SDC audit of both
  modes (sdc, constrained, exceptions).
* Clock: the port registers lie 15.3 ps from the mean register arrival at SS, 10.9 ps at TT and
  8.7 ps at FF, against the plan's 30 ps and the command's 50 ps; skew 29.9 ps, slew 34.1 ps.
  The ``clk`` pin loads 14.2 fF at SS and 14.6 fF at FF (``doc/integration.rst``).
* Power goal: 127.46 mW against 128.2 mW.
* Hand-off views: the 24 compared arcs lie within 2 ps of the routed block at SS and FF (0.83 ps
  at worst).
* Our own checks on the final netlist: scan flush of the 16 chains (24,501 flops), no unknown
  control output after reset, SLVT share 10.79%, and the latency table (9 cycles, every bank).
* Design review rows K1 to K6 of the order-group change (``doc/design_review.rst``), and every
  run of the Murphi models as expected (``make model``, run before r19 on the same model files;
  ``model/README.rst``).

Open
----

================================ ============================================================
Item                             Figure and cause
================================ ============================================================
Synthesized cells (goal)         123,345 against 111,000 (121,487 in release 1.5, before the
                                 order-group state added a depth and a flag to each tracker).
                                 The best design tried, one broadcast channel for retirement
                                 and release, gave 119,848 with the macros and is not merged
                                 (mutant bar). Only less per-stream state would shrink the
                                 rest, which changes the state table.
Early charging under publishes   ``sig_old`` keeps the buckets of every older order group
                                 until the epochs up to the last ordering point retire, so a
                                 stream whose publishes keep coming at three epochs or more
                                 does not charge early (review row K4).
Reference model, closing fences  The bench's reference model takes a fence as closing only
                                 while at most one closing request of its stream may be live,
                                 so it does not check same-sector order across every closing
                                 fence (``doc/verification.rst``).
Bench inputs outside the rules   Several bench phases raise ``LINK_CREDITS`` from zero while
                                 writes wait, and the ordering run sends grants before the
                                 ownership request; both lie outside the interface's rules,
                                 and no phase writes ``LINK_CREDITS`` under load within them.
Pipeline model, liveness         The full arrival-queue program is checked for safety only;
                                 its liveness is checked on a program without one publish,
                                 since the full run went over the 300 s limit
                                 (``model/README.rst``).
Bank wait, reach of the bench    The wait of an entry event for its bank is reached by two
                                 bench runs only, and the limits allow no thirteenth run
                                 (row I1).
Mutant survivors                 4, 21, 22 (general) and 103 (control), traced in
                                 ``doc/verification.rst``; survivor 4 only costs power and
                                 cannot be caught at the ports.
Equivalence on random cycles     100 of 77,575 compare points of the rtl check rest on 20,000
                                 random cycles; the check passes with that note.
Throughput from empty            Out is 2.0 with a standing backlog. From empty, seeds 1 to 20
                                 lose 49 picks in 4,000 cycles (worst 1.9988) in ``make
                                 throughput-seeds``, and 42 (worst 1.9980 at seed 4) in the
                                 command's two-state simulator, as on releases 1.3 to 1.5
                                 (run r18 record).
GO counter limit                 The limit holds every later request of both ports, and the
                                 pipeline model was not run with a counter limit.
Reset input in the views         The slow Liberty model gives ``rst_n`` a setup arc written
                                 from its maximum delay; ``rst_n`` is synchronized in the
                                 block, so the top should bound its wire by a maximum delay.
                                 It is not one of the compared ports and was not compared.
Power estimate                   The command adds the limits' full-activity SRAM power (53.0
                                 mW) to every macro whether its clock runs or not, so the
                                 macro figure (77.4 mW) is an upper estimate. Decap leakage is
                                 in no figure, because the kit gives decap cells no Liberty
                                 view.
================================ ============================================================

Not run
-------

``--release`` was not run, since the cell goal is open and nothing may be open there. The
hand-off views are built by ``make views`` and not committed, so the command's ``rebuilt`` check
has nothing to compare. The Murphi models were not run again in r19; they ran on the same model
files before it. The throughput runs from empty were run on the RTL of this release before r19
(run r18 record) and not again.
