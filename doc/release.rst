=======================
Termite-WOC release 1.8
=======================

Release 1.8 is commit e02aa36, with the sources and layout scripts of commit 1075ca5, and the
commits after it change documents only. Its layout is run r21 (``runs/r21_third_counter``), built
again from the clock tree stage after a first build whose port buffering failed the electrical
check. The checks of the sign-off command ran on
it in runs with ``--only``, each in a folder of its own: the layout and timing checks, the
function checks with size, power and the goals, and the SDC audits with the clock check. A whole
run in one command takes about five hours on this machine, most of it in the two SDC audits, so
the parts ran side by side instead. The command ends a run with ``--only`` with SIGNOFF PARTIAL,
or with FAIL where a check in it fails, so no single verdict line covers the release, and the
block is **not signed off**. The SDC audits with the clock check had not ended when this work
stopped.

Changes since release 1.7
-------------------------

Release 1.7 was commit 540f5df, with the sources and layout of commit 16ddc99 (run r20). Release
1.8 changes the stamping rules where fences before a publish still held every other stream at
the ports behind a slow GO. The limits, outline, latencies and throughput are those of release
1.7.

* Each tracker has a third GO counter, ``go2``. A publish stamped at n of 2 or more hands it to
  its new tail, whose writes are counted there and leave at once, READY or, when hit, HOLDHEAD.
  Before, a write after such a publish was charged early into an epoch ahead of the publish, which
  then waited for its GO, and with the publish every write that its buckets hit (specification,
  Epochs, Stamping and Early charging; interface, Where requests meet).
* The retirement that makes go2's epoch the second loads ``go1`` from ``go2``. While the old depth
  stays 2 or more, as after a second publish, ``go2`` moves on to the open tail with the tail's
  write count, and the retirement's broadcast names the tail's slot, so the tail's parked writes
  wake (specification, Retirement and fence completion; review row N1).
* No write is charged early while the old depth is 2 or more, and the early flag is gone
  (specification, Same-sector signatures). The guarantee names the wait of writes behind a
  publish while ``go2`` still counts the epoch after an earlier publish.
* The layout keeps every port net to one buffer, after a build in which timing repair left
  ``ahb_hready`` without one.
* The bench runs two directed cases against the same traffic without fences, a publish behind
  two fences and two publishes behind one fence, and adds cases of go2's hand-over, a publish in
  the retirement that frees ``go2``, and a 128-write tail that becomes the second
  (``doc/verification.rst``).
* The pipeline model has ``go2`` and its hand-over; all 33 runs of ``make model`` end as expected
  (``model/README.rst``). Review rows N1 to N4 are answered (``doc/design_review.rst``).

===================================== ====================== ======================
Figure                                Release 1.7 (r20)      Release 1.8 (r21)
===================================== ====================== ======================
Synthesized cells (``synth_cells``)   124,713                130,359
Power of test=workload at TT          126.82 mW              127.99 mW
Setup WNS at SS                       +26.5 ps               +28.4 ps
Hold WNS at SS / TT / FF              +18.6 / +15.6 / +9.6   +20.5 / +10.5 / +3.8
Port registers from the mean, worst   18.3 ps (SS)           not measured
Static IR drop, VDD / VSS             1.14% / 0.69%          1.09% / 0.64%
Liberty arcs over 2 ps                0 of 24                0 of 24
Mutants, general / control            27 of 30 / 19 of 20    26 of 30 / 19 of 20
Held cycles of 6,000, a publish       1,274 to 1,402         399 to 576
behind two fences and a 700-cycle     (control 436 to 484)   (control 378 to 541)
GO (bench, seeds 0 to 4)
===================================== ====================== ======================
Closed
------

* Function: bench (twelve runs, 15 of 15 items, with five phases behind a 700-cycle GO, two of
  them against the same traffic without fences), coverage (100% of lines and branches),
  gate-level runs on both netlists (24 of 24), equivalence of the RTL with the final netlist,
  structure, crossings and mutants (26 of 30 general, 19 of 20 control).
* Layout: size, placement, macros, grid, routing, DRC (139 of 693 windows), LVS, parasitics and
  corners.
* Timing: slack in both modes at SS, TT and FF, and the electrical limits, with a buffer on
  every port.
* Power grid: static IR drop 1.09% on VDD and 0.64% on VSS.
* Power goal: 127.99 mW against 128.2 mW.
* Hand-off views: the 24 compared arcs lie within 2 ps of the routed block at SS and FF (0.87 ps
  at worst).
* Our own checks on the final netlist: scan flush of the 16 chains (25,065 flops), no unknown
  control output after reset, SLVT share 13.53%, and the latency table (9 cycles, every bank).
* Design review rows N1 to N4 of the third GO counter (``doc/design_review.rst``), and every run
  of the Murphi models as expected (``make model``; ``model/README.rst``).

Open
----

================================ ============================================================
Item                             Figure and cause
================================ ============================================================
Synthesized cells (goal)         130,359 against 111,000 (124,713 in release 1.7). ``go2``
                                 adds 560 flops. Only less per-stream state would shrink the
                                 rest, which changes the specification's state table
                                 (``signoff/pending``).
Writes behind a busy ``go2``     A publish stamped while ``go2`` counts the epoch after an
                                 earlier publish leaves its later writes parked until that
                                 publish's epoch is the head: 82 to 225 held cycles of 1,200
                                 in the bench's case of two publishes behind a fence, none
                                 without the fence. The guarantee names it. No phase drives a
                                 fence at a full count that closes go2's epoch.
GO counter limits                No bench run brings ``go2`` to its limit. A stream whose GOs
                                 lag its writes by about 1,018 holds both ports, with or
                                 without fences; the pipeline model has no counter limit.
Bench limits                     The slow-GO phases' limits on a later write's wait rest on a
                                 bank's share of the picks, and the held-cycle check of the
                                 publish behind two fences has no margin.
Bench inputs outside the rules   Several bench phases raise ``LINK_CREDITS`` from zero while
                                 writes wait, and the ordering run sends grants before the
                                 ownership request; both lie outside the interface's rules.
Pipeline model                   The full arrival-queue program is checked for safety only,
                                 and the model stamps before it retires, so a write stamped as
                                 ``go2`` moves to the tail is modelled as PARKED
                                 (``model/README.rst``).
Bank wait, reach of the bench    The wait of an entry event for its bank is reached by two
                                 bench runs only, and the limits allow no thirteenth run
                                 (row I1).
Mutant survivors                 4, 19, 22, 23 (general) and 104 (control), traced in
                                 ``doc/verification.rst``. Survivor 19 is go2's full flag as
                                 it is formed from a tail's count at a hand-over, which cannot
                                 be set because a parked tail holds at most 512 writes.
Equivalence on random cycles     109 of 79,267 compare points of the rtl check rest on 20,000
                                 random cycles; the check passes with that note.
Throughput from empty            Out is 2.0 with a standing backlog. From empty, seeds 1 to 20
                                 lose 49 picks in 4,000 cycles (worst 1.9988) in ``make
                                 throughput-seeds``, as on release 1.7.
Reset input in the views         The slow Liberty model gives ``rst_n`` a setup arc written
                                 from its maximum delay; it was not compared.
Power estimate                   The command adds the limits' full-activity SRAM power (53.0
                                 mW) to every macro whether its clock runs or not, so the
                                 macro figure (77.6 mW) is an upper estimate. Decap leakage is
                                 in no figure.
================================ ============================================================

Not run
-------

``make signoff`` as one command, and so ``--record`` and ``--release``: the cell goal is open,
and ``runs/signoff.csv`` keeps the figures of run r19. The hand-off views are built by ``make
views`` and not committed, so the command's ``rebuilt`` check has nothing to compare.
The SDC audits with the clock check (``sdc``, ``constrained``, ``exceptions``, ``clocks``) of run
r21 began at 14:43 and had not ended when this work stopped at about 19:30 (the func mode's
audit at 646 of 1,403 ports on its second pass), so they are open for this release. The
constraints are those of release 1.7, whose audits passed on its layout (run r20).
