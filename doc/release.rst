=======================
Termite-WOC release 1.7
=======================

Release 1.7 is commit 540f5df, with the sources and layout scripts of commit 16ddc99, and the
commits after it change documents only. Its layout was built once (run r20,
``runs/r20_fence_rule``), and the checks of the sign-off command ran on it in runs with ``--only``,
each in a folder of its own: the layout and timing checks, the function checks with size, power and
the goals, and the SDC audits with the clock check. A whole run in one command takes about five
hours on this machine, most of it in the two SDC audits, so the parts ran side by side instead. The
command ends a run with ``--only`` with SIGNOFF PARTIAL, or with FAIL where a check in it fails, so
no single verdict line covers the release, and the block is **not signed off**. The SDC audits and
the clock check passed in their own run, which ended at 10:45.

Changes since release 1.6
-------------------------

Release 1.6 was commit 858b4c3, with the sources and layout of commit baad0ab (run r19). Release
1.7 changes the ordering rules where one stream's fences still held every other stream at the
ports behind a slow GO. The limits, outline, latencies and throughput are those of release 1.6.

* Only a publish orders same-sector writes. A fence still closes its epoch and completes as
  before, but it no longer makes later writes of its stream hit, so they never wait in the banks
  for the GOs before the fence (specification, What the block guarantees and Same-sector
  signatures; interface, Ordering at the ports and Where requests meet).
* While the last publish's epoch is the head, every relaxed write of the stream is charged to the
  second epoch, a hit one as HOLDHEAD, so nothing parks behind a fence that follows a publish.
* A parked tail takes at most 64 writes before later writes that are not hit are charged early,
  which keeps the backlog that a tail loads into ``go1`` small (specification, Early charging and
  GO counter limit).
* The guarantee names a later publish that needs a ninth epoch and the GO counter limit among
  its exceptions, and the interface bounds ``PARK_THRESHOLD``.
* The bench has three phases behind a 700-cycle GO that must see no held cycle, one of which
  holds the ports for 324 cycles on release 1.6, and two ordering cases of the signature clears.
  The reference model numbers order groups by publishes alone (``doc/verification.rst``).
* The pipeline model takes publishes alone as ordering points and charges behind a publish; all
  29 runs of ``make model`` end as expected (``model/README.rst``). Review rows L1 to L6 are
  answered (``doc/design_review.rst``).

===================================== ====================== ======================
Figure                                Release 1.6 (r19)      Release 1.7 (r20)
===================================== ====================== ======================
Synthesized cells (``synth_cells``)   123,345                124,713
Power of test=workload at TT          127.46 mW              126.82 mW
Setup WNS at SS                       +28.8 ps               +26.5 ps
Hold WNS at SS / TT / FF              +21.4 / +12.9 / +4.5   +18.6 / +15.6 / +9.6
Port registers from the mean, worst   15.3 ps (SS)           18.3 ps (SS)
Static IR drop, VDD / VSS             1.21% / 0.63%          1.14% / 0.69%
Liberty arcs over 2 ps                0 of 24                0 of 24
Mutants, general / control            27 of 30 / 19 of 20    27 of 30 / 19 of 20
Held cycles, two fences behind a      324                    0
700-cycle GO (bench)
===================================== ====================== ======================

Closed
------

* Function: bench (twelve runs, 15 of 15 items, with the three phases behind a 700-cycle GO),
  coverage (100% of lines and branches), gate-level runs on both netlists (24 of 24),
  equivalence of the RTL with the final netlist, structure, crossings and mutants (27 of 30
  general, 19 of 20 control).
* Layout: size, placement, macros, grid, routing, DRC (139 of 693 windows), LVS, parasitics and
  corners.
* Timing: slack in both modes at SS, TT and FF, the electrical limits and the SDC audit of both
  modes (sdc, constrained, exceptions).
* Clock: the port registers lie 18.3 ps from the mean register arrival at SS, 14.4 ps at TT and
  11.6 ps at FF, against the plan's 30 ps and the command's 50 ps; skew 30.5 ps, slew 30.3 ps.
  The ``clk`` pin loads 15.3 fF at SS and 15.8 fF at FF (``doc/integration.rst``).
* Power goal: 126.82 mW against 128.2 mW.
* Hand-off views: the 24 compared arcs lie within 2 ps of the routed block at SS and FF (0.94 ps
  at worst).
* Our own checks on the final netlist: scan flush of the 16 chains (24,501 flops), no unknown
  control output after reset, SLVT share 10.28%, and the latency table (9 cycles, every bank).
* Design review rows L1 to L6 of the fence rule (``doc/design_review.rst``), and every run of the
  Murphi models as expected (``make model``; ``model/README.rst``).

Open
----

================================ ============================================================
Item                             Figure and cause
================================ ============================================================
Synthesized cells (goal)         124,713 against 111,000 (123,345 in release 1.6). Only less
                                 per-stream state would shrink the rest, which changes the
                                 specification's state table (``signoff/pending``).
Hit writes behind a publish      After a publish stamped at n of 2 or more, a hit write still
                                 parks in the tail until the publish's epoch retires, and a
                                 stream whose publishes keep coming at three epochs or more
                                 keeps ``sig_old`` set (review rows L1 and K4). No bench phase
                                 drives a fence before a publish with a slow GO.
GO counter limit                 A stream whose GOs lag its writes by about 1,018 holds both
                                 ports, with or without fences; the pipeline model has no
                                 counter limit.
Bench inputs outside the rules   Several bench phases raise ``LINK_CREDITS`` from zero while
                                 writes wait, and the ordering run sends grants before the
                                 ownership request; both lie outside the interface's rules.
Pipeline model, liveness         The full arrival-queue program is checked for safety only
                                 (``model/README.rst``).
Bank wait, reach of the bench    The wait of an entry event for its bank is reached by two
                                 bench runs only, and the limits allow no thirteenth run
                                 (row I1).
Mutant survivors                 4, 21, 22 (general) and 103 (control), traced in
                                 ``doc/verification.rst``.
Equivalence on random cycles     108 of 77,575 compare points of the rtl check rest on 20,000
                                 random cycles; the check passes with that note.
Throughput from empty            Out is 2.0 with a standing backlog. From empty, seeds 1 to 20
                                 lose 49 picks in 4,000 cycles (worst 1.9988) in ``make
                                 throughput-seeds``, as on release 1.6.
Reset input in the views         The slow Liberty model gives ``rst_n`` a setup arc written
                                 from its maximum delay; it was not compared.
Power estimate                   The command adds the limits' full-activity SRAM power (53.0
                                 mW) to every macro whether its clock runs or not, so the
                                 macro figure (77.5 mW) is an upper estimate. Decap leakage is
                                 in no figure.
================================ ============================================================

Not run
-------

``make signoff`` as one command, and so ``--record`` and ``--release``: the cell goal is open,
and ``runs/signoff.csv`` keeps the figures of run r19. The hand-off views are built by ``make
views`` and not committed, so the command's ``rebuilt`` check has nothing to compare.
