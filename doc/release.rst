=======================
Termite-WOC release 1.9
=======================

Release 1.9 is commit 1c5ca6c, with the RTL and layout scripts of commit 8649a5e and the testbench
of commit 561f609, and the commits after it change documents only. Its layout is run r22 (``runs/r22_counted_epochs``). The
checks of the sign-off command ran on it in runs with ``--only``, each in a folder of its own:
the SDC audits with the clock check, the layout and timing checks, DRC, and the function checks
with power and the goals. The command ends a run with ``--only`` with SIGNOFF PARTIAL, or with
FAIL where a check in it fails, so no single verdict line covers the release, and the block is
**not signed off**. The SDC audits with the clock check were started and did not end (see
Open).

Changes since release 1.8
-------------------------

Release 1.8 was commit e02aa36, with the sources and layout of commit 1075ca5 (run r21). Release
1.9 changes how the ordering engine counts the epochs after a publish, where two cases still let
one stream's fences hold every other stream at the ports behind a slow GO: two publishes behind
one fence, and a fence at a full count that closes the epoch after a publish. The limits,
outline, latencies and throughput are those of release 1.8.

* Every publish stamped at n of 2 to 7 opens a counted tail, and a fence at a full count that
  closes a counted tail opens another. While the old depth is 2 or more the tail is counted, so
  the writes after the stream's last publish leave at once, READY or, when hit, HOLDHEAD,
  whatever mix of publishes and fences stands ahead of them (specification, Epochs, Stamping and
  Early charging; interface, Where requests meet).
* ``go2`` counts the counted tail. When the tail closes, its count moves into one of five
  decrement-only closed counters by position, which move down one position at each retirement,
  and ``go1`` takes the new second's count from the closed counter or ``go2`` with its full flag
  formed from that count. The hand-over of ``go2`` to the open tail and its broadcast of the
  tail's slot are gone (specification, Retirement and fence completion).
* A publish on lane 1 waits a cycle behind a lane 0 request of its stream that opens a counted
  tail, so one count a cycle moves into a closed counter.
* The guarantee keeps only its earlier exceptions: a closed tail waiting for room in its ring
  macro's write queue, a ninth epoch and a GO counter at its limit.
* The bench runs both cases against the same traffic without the fence, and go_limit fills a
  counted tail to the limit of ``go2`` (``doc/verification.rst``).
* The pipeline model has a counter for each counted epoch; all 36 runs of ``make model`` end as
  expected (``model/README.rst``). Review rows O1 to O5 are answered (``doc/design_review.rst``).

===================================== ====================== ======================
Figure                                Release 1.8 (r21)      Release 1.9 (r22)
===================================== ====================== ======================
Synthesized cells (``synth_cells``)   130,359                142,787
Ordering engine at unit synthesis     43,993                 58,179
Power of test=workload at TT          127.99 mW              130.61 mW
Setup WNS at SS                       +28.4 ps               +24.2 ps
Hold WNS at SS / TT / FF              +20.5 / +10.5 / +3.8   +22.6 / +16.5 / +8.8
Port registers from the mean, worst   not measured           not measured
Static IR drop, VDD / VSS             1.09% / 0.64%          1.13% / 0.69%
Liberty arcs over 2 ps                0 of 24                0 of 24
Mutants, general / control            26 of 30 / 19 of 20    27 of 30 / 19 of 20
Held cycles of 4,000, two publishes   316 to 410             0
behind a fence and a 1,000-cycle GO   (control 0)            (control 0)
Held cycles of 4,000, a publish and   1,122 to 1,222         0
256 fences behind a fence             (control 0)            (control 0)
===================================== ====================== ======================

The held cycles are from sign-off's simulator, seeds 0 to 4 of the bench's fences run.

Closed
------

* Function: bench (twelve runs, 15 of 15 items, with seven phases behind a slow GO, four of them
  against the same traffic without fences), coverage (100% of lines and branches), gate-level runs on both netlists
  (24 of 24), equivalence of the RTL with the final netlist, structure, crossings and mutants
  (27 of 30 general, 19 of 20 control, with the testbench of commit 561f609).
* Layout: size, placement, macros, grid, routing, DRC (139 of 693 windows), LVS, parasitics and
  corners.
* Timing: slack in both modes at SS, TT and FF, and the electrical limits, with a buffer on
  every port.
* Power grid: static IR drop 1.13% on ``VDD`` and 0.69% on ``VSS``.
* Hand-off views: the 24 compared arcs lie within 2 ps of the routed block at SS and FF (0.89 ps
  at worst).
* Our own checks on the final netlist: scan flush of the 16 chains (27,309 flops), no unknown
  control output after reset, SLVT share 12.45%, and the latency table (9 cycles, every bank).
* Throughput from empty over seeds 1 to 20: 1.9988 at worst, 49 lost picks, as on release 1.8.
* Design review rows O1 to O5 of the counted epochs (``doc/design_review.rst``), and every run
  of the Murphi models as expected (``make model``; ``model/README.rst``).

Open
----

================================ ============================================================
Item                             Figure and cause
================================ ============================================================
Synthesized cells (goal)         142,787 against 111,000 (130,359 in release 1.8). The closed
                                 counters add 2,240 flops. Only less per-stream state would
                                 shrink the rest, which changes the specification's state
                                 table (``signoff/pending``).
SDC audits and clock check       Not run to their end, so the port registers, skew, clock slew
                                 and the three SDC audits are not measured for this release.
                                 The audits time the 1,403 ports one at a time, and did about
                                 four a minute on this machine: after 111 minutes the func
                                 mode's audit had timed 453 ports and the shift mode's 492, of
                                 the first of two passes, so a run would take some eleven
                                 hours. They were stopped at 02:03. The constraints are those
                                 of release 1.7, whose audits passed on run r20, and the
                                 landing test's early run passes the three audits on the
                                 placed DEF of this release's netlist.
GO counter limits                go_limit brings ``go2`` to its limit on one tracker from an
                                 even count. No run fills a closed counter near the limit, or
                                 moves a count at the limit into ``go1``. The pipeline model
                                 has no counter limit.
Bench limits                     The wait checks of the cases against their controls allow 4
                                 cycles for each message that can move (8 and 16 cycles), an
                                 estimate from a bank's share of the picks, and the last
                                 publish of the full-count case left up to 40 cycles later
                                 against a bound of 51.
Reference model                  It cannot tell a parked epoch behind a publish stamped at the
                                 head from a counted one, and it would report a third active
                                 epoch for a counted epoch still at position 2 after its
                                 publish's GO, which needs two full fence counts (510 fences)
                                 and which no run sends.
Bench inputs outside the rules   Several bench phases raise ``LINK_CREDITS`` from zero while
                                 writes wait, and the ordering run sends grants before the
                                 ownership request; both lie outside the interface's rules.
Pipeline model                   The full arrival-queue program is checked for safety only,
                                 the model stamps before it retires, and it keeps a counter
                                 for each slot where the RTL moves counts between ``go2`` and
                                 closed counters by position, which the engine's assertions
                                 and the bench check (``model/README.rst``).
Bank wait, reach of the bench    The wait of an entry event for its bank is reached by two
                                 bench runs only, and the limits allow no thirteenth run
                                 (row I1).
Power goal                       130.61 mW against 128.2 (127.99 in release 1.8). The standard
                                 cells draw 52.9 mW where the goal allows 50.5. The closed
                                 counters' 2,240 flops share the clock gates of their groups
                                 of eight trackers, which the workload keeps open although the
                                 counters never change there (``signoff/pending``).
Mutant survivors                 4, 23, 24 (general) and 107 (control), traced in
                                 ``doc/verification.rst``. 24 sits on a bank's waiting count
                                 of 64, which no run reaches.
Equivalence on random cycles     87 of 85,999 compare points of the rtl check rest on 20,000
                                 random cycles; the check passes with that note.
Reset input in the views         The slow Liberty model gives ``rst_n`` a setup arc written
                                 from its maximum delay; it was not compared.
Power estimate                   The command adds the limits' full-activity SRAM power (53.0
                                 mW) to every macro whether its clock runs or not, so the
                                 macro figure is an upper estimate. Decap leakage is in no
                                 figure.
================================ ============================================================

Not run
-------

``make signoff`` as one command, and so ``--record`` and ``--release``: the cell goal is open,
the SDC audits alone take longer than a working session, and ``runs/signoff.csv`` keeps the
figures of run r19. The hand-off views are built by ``make views`` and not committed, so the
command's ``rebuilt`` check has nothing to compare. The SDC audits with the clock check
(``sdc``, ``constrained``, ``exceptions``, ``clocks``) were started on run r22 and stopped
unfinished (see Open).
