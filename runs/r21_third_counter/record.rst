r21: a third GO counter for the parked epoch after a publish
============================================================

Release 1.7 (run r20) still let fences before a publish hold every other stream at the ports. A
stream that sends eight writes to buckets 0 to 7, a fence, a write to bucket 8, a fence and a
publish, and then writes random sectors in 70% of the cycles while its GOs come 700 cycles late,
held both ports for 1,347 to 1,429 of 6,000 cycles over four seeds, against 417 to 475 with the
same traffic and no fences. This run changed the stamping rules, built one layout of the result
and ran the checks of the sign-off command on it in runs with ``--only``, side by side.

Cause
-----

A relaxed write at n of 3 or more that was not hit was charged early to position 1 when its
bank's parked flag was set, when the parked tail counted 64 writes, or at n = 8. With the two
fences the publish closes position 2 (old depth 3), so position 1 lies ahead of it. Every early
charge made that epoch retire up to one GO round trip later, the publish asked for ownership only
once its epoch was the head, and the writes that the publish's buckets hit waited as HOLDHEAD
until the publish's epoch retired. In seed 1 of a directed copy of the case the publish's
ownership request left in cycle 1,441 instead of 21, and its GO came in cycle 2,421 instead of
1,429.

Parking those writes instead was tried first on a copy of the RTL: 446 to 670 held cycles, since
the writes after the publish then wait in the banks for the epochs ahead of it.

Design
------

Each tracker gets a third GO counter, ``go2`` (10 bits, with a slot and a valid bit). A publish
stamped at n of 2 or more hands it to the new tail, whose writes are counted in ``go2``, carry the
tail's slot and are READY, or HOLDHEAD when hit. The retirement that makes go2's epoch the second
loads ``go1`` from ``go2``. No write is charged early while the old depth is 2 or more, and the
early flag of the signatures is gone, since no write after the last publish is ever counted in an
epoch up to it.

A reviewer with no part in the change read the specification and the requirements with a rough
cycle model of the reviewer's own (rows N1 to N4 of ``doc/design_review.rst``). N1 showed that
the first version made two publishes behind one fence worse than release 1.7: the second publish
finds ``go2`` busy, its later writes park, and ``go2`` was freed without ever reaching them, so
they waited until the first publish retired (758 to 782 held cycles in the reviewer's model,
none without the fence, 37 to 158 on release 1.7). The retirement that frees ``go2`` now hands it
to the open tail while the old depth stays 2 or more, with the tail's write count, and its
broadcast names the tail's slot in place of the new second's, whose epoch never holds a PARKED
entry, so the tail's writes wake by the scheduler's existing rule. N2 to N4 changed the text.

The pipeline model has ``go2`` and the hand-over behind two constants that give release 1.7's
stamping and the first version. ``make model`` ran all 33 runs as expected at four threads, the
new ``pipeline_charge_before_publish`` and ``pipeline_go2_left_idle`` ending with those rules'
counterexamples (a write after a publish counted in the publish's own epoch, and ``go2`` idle at
an old depth of 2). The longest runs took 243 s (``pipeline_fence_full_queue_hold``) and 225 s.

Bench
-----

The fences run has two new phases that run the same saved traffic twice, once with the fences
and once without, and the window and go_limit runs one case each of go2 on every tracker
(``doc/verification.rst``). Held cycles of the four-state simulator, seeds 0 to 4, control and
fence run:

======================================== ======================== ========================
Phase                                    release 1.7              this run
======================================== ======================== ========================
publish behind two fences (6,000 cycles) 436 to 484, 1,274 to     378 to 541, 399 to 576
                                         1,402; publish 867 to    (fence run 12 to 35 more,
                                         929 cycles late (fails)  exactly its publish's
                                                                  later departure)
two publishes behind a fence (1,200      0, 0; 43 later writes    0, 82 to 225; no later
cycles)                                  wait up to 715 cycles    write over 300 cycles
                                         (fails)
======================================== ======================== ========================

The first version of ``go2``, without the hand-over, fails the second phase in seed 0 with 549
held cycles that last to the end of the window and 354 later writes over 300 cycles. Release 1.7
holds no cycle in its 1,200-cycle window, because its cap of 64 charges the later writes early to
the first publish's epoch, and fails on the writes parked up to the cap. The fence run of the
second phase holds the ports before the hand-over, while ``go2`` counts the epoch before the
tail, which the guarantee names as an exception.

The changed checks follow rules that the change altered: the reference model lets go2's epoch be
at the link beside the two active ones, the 128-write epochs behind one and two publishes now
test ``go2`` and its hand-over, and the write behind two publishes must leave with the slot after
the second publish, not with position 1.

Layout
------

The layout was built again from the same scripts, outline, floorplan, grid and pins, by ``make
build/layout/final.gds views`` at eight threads, in 13 minutes from synthesis. The electrical
check of the sign-off command then failed on that build: ``port_buffers: 1 ports meet logic with
no buffer or pad between: ahb_hready``. Placement's timing repair had put ``ahb_hready`` on two
buffers of its own, the port buffering of the clock tree stage took the port as buffered, and the
repair after the tree pulled an inverter, an OR and an OA gate onto the port's net. The clock tree
stage now gives such an input one buffer ahead of its buffers and marks every net between a port
and its one buffer do-not-touch (1,404 nets), and the layout was built again from the clock tree
stage in 10 minutes. ``ahb_hready`` then drives one BUFx12f. That second build is the layout of
this run, and every sign-off figure below is from it.

============================ =============== ===============
Figure                       r20             r21
============================ =============== ===============
Synthesized cells (size)     124,713         130,359
Setup WNS after routing, SS  +26.1 ps        +21.6 ps
Hold WNS after routing       -24.6 ps (SS),  -23.0 ps (SS), -21.1 ps (FF)
                             -21.0 ps (FF)
Hold WNS after the ECO round +9.5 ps         +4.4 ps
Global route overflow        0               0
============================ =============== ===============

The clock tree builder placed its root buffer 13.1 um from the ``clk`` pin this time, where it
stood about 98 um south of it in runs r15 to r20, so the pin's load in the Liberty views fell from
15.3 to 3.9 fF at SS and from 15.8 to 4.3 fF at FF, and the insertion delay grew (Liberty
``max_clock_tree_path`` 346.0 ps at SS, 322.3 ps in r20). The clock tree stage's comment on the
root was corrected after the build (commit 469a581). A build of that commit in a fresh folder
(18:13 to 18:23) gave the same synthesized netlist, final netlist and final DEF byte for byte. ``make finish`` drew ``layout.png`` and ``routed.png``.

Sign-off
--------

The checks of the sign-off command ran on the one layout of this run, in runs with ``--only`` in
folders of their own, from the working tree of the release's sources (the RTL, bench and flow of
commit 1075ca5, before the documents). Checksums of the synthesized and final netlists, the final
DEF and the GDS were taken after the build. The runs went beside each other, and the memory of
the machine was the limit::

    signoff run signoff/termite_woc.toml --only sdc,constrained,exceptions,clocks -j 4 --out .../audit
    signoff run signoff/termite_woc.toml --only size,placement,structure,equiv,crossings,grid,lvs,
        macros,electrical,parasitics,slack,corners,ir,drc,rtl,routing,antenna -j 3 --out .../layout
    signoff run signoff/termite_woc.toml --only lvs,macros,electrical,parasitics,slack,corners,ir,
        drc,rtl,routing,antenna -j 2 --out .../layout2
    signoff run signoff/termite_woc.toml --only lock,design,bench,coverage,mutants,gatesim,size,
        placement,power,goals -j 3 --out .../func

The kernel's out-of-memory killer ended the second run after seven checks, while the audits'
two timer sessions, a separate run of the clock check and the function run's compilers shared the
48 GB. Its seven results stand as printed, the separate clock check was stopped, and the third run
took the rest at two jobs. Lines, notes left out but those quoted::

    PASS  size         2 of 2 items passed, 36 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 77 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  grid         7 of 7 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 203 s
    PASS  crossings    4 of 4 items passed, 223 s
    (killed here)

    PASS  lvs          7 of 7 items passed, 500 s
    PASS  parasitics   3 of 3 items passed, 2841 s
    PASS  electrical   13 of 13 items passed, 2841 s
    PASS  slack        36 of 36 items passed, 2846 s
    PASS  corners      11 of 11 items passed, 2846 s
    PASS  ir           2 of 2 items passed, 3104 s
    PASS  macros       15 of 15 items passed, 3307 s
    PASS  rtl          7 of 7 items passed, 3418 s
            note: not a full proof: 109 of 79267 compare points rest on 20000 random cycles
    PASS  routing      6 of 6 items passed, 3816 s
    PASS  drc          3 of 3 items passed, 5564 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
    figures: wire_length_um=1.8158e+06 period_ns=1 setup_slack_ns=0.028383 hold_slack_ns=0.003836
    SIGNOFF PARTIAL termite_woc (not signed off): 10 passed; not applicable: antenna; not run: ...

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  placement    4 of 4 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 1856 s
    PASS  bench        15 of 15 items passed, 2179 s
    PASS  power        3 of 3 items passed, 2388 s
    PASS  gatesim      24 of 24 items passed, 2474 s
    PASS  mutants      2 of 2 items passed, 3196 s
    OPEN  goals        7 of 8 items passed, 0 s
            fail synth_cells: 1.3036e+05 (at most 1.11e+05) [open: ...]
    figures: bench_in_sectors_per_cycle=2 bench_out_sectors_per_cycle=2
            bench_edge_latency_max_cycles=9 bench_bank_latency_spread_cycles=0
            synth_cells=1.3036e+05 die_area_um2=64705 core_area_um2=63581 cell_area_um2=21093
            power_mw=127.99
    SIGNOFF PARTIAL termite_woc (not signed off): 9 passed; open: goals; not run: ...

On the first build the electrical check had failed on ``port_buffers`` for ``ahb_hready`` (see
Layout), and that run and its audit run were stopped and run again on the second build, which
the lines above are from. Worst slacks of the slack check, both modes alike but for the worst
setup path:

====== ============================================= ==============
Corner Setup (func)                                  Hold
====== ============================================= ==============
SS     +28.4 ps (``u_ahb.phase_write_q`` from        +20.5 ps
       ``ahb_hready``)
TT     +136.6 ps                                     +10.5 ps
FF     +192.2 ps                                     +3.8 ps (``u_egress`` data register)
====== ============================================= ==============

Static IR drop is 1.09% (7.63 mV) on ``VDD`` and 0.64% (4.48 mV) on ``VSS``.

The mutant draw caught 26 of 30 general and 19 of 20 control mutants. The survivors are 4, 19,
22, 23 and control 104. Survivor 19 (``tail_writes_full`` of one tracker stuck at 0) sits on the
full flag that ``go2`` takes from a tail's count at a hand-over, which cannot be set because a
parked tail holds at most 512 writes. On the RTL before the bench's last cases the draw caught 25
of 30 and 18 of 20, and the mutants check failed: mutant 24 (a new second of 128 writes read as
empty in the group clear) and control mutant 100 (go2's full flag left set in the retirement that
frees it) survived. The go_limit run's 128-write tail behind a second at the counter limit and the
window run's publish in the retirement that frees ``go2`` catch them now, each on every tracker.

Own checks after the command (``make own-checks`` with the final netlist and DEF and
``SIGNOFF_OUT`` at the function run's folder, then ``make views-compare``)::

    scan-flush: PASS 16 chains, 25065 flops flushed
    four-state: PASS rtl: no control output is unknown after the reset
    four-state: PASS synth: no control output is unknown after the reset
    slvt-share: PASS 13.53% against 35%
    latency: PASS 4 starts of test=latency on the final netlist
    latency_table: PASS 8 banks in each of 4 logs, written to build/views/latency.rst
    liberty_compare: PASS 24 arcs within 2 ps of the routed block (0 through an SRAM)

The last line is printed for the slow and the fast corner; the largest difference is 0.87 ps
(``link0_valid``, late rising, slow corner). ``make throughput-seeds`` gave 2.0 in and out after
the prefill on seeds 1 to 20, and from empty 1.9988 at worst with 49 picks lost in all, as on
release 1.7.

Figures
-------

===================================== ====================== ======================================
Figure                                r20 (1.7)              r21
===================================== ====================== ======================================
synth_cells                           124,713                130,359
Logic cells (size check), registers   124,287, 24,502        129,816, 25,066
Setup slack at SS                     +26.5 ps               +28.4 ps (``u_ahb.phase_write_q`` from
                                                             ``ahb_hready``)
Hold slack, SS / TT / FF              +18.6 / +15.6 / +9.6   +20.5 / +10.5 / +3.8 ps
power_mw (TT, test=workload)          126.82 mW (macros      127.99 mW (macros 77.62, clock 11.77)
                                      77.50, clock 11.06)
Static IR drop, VDD / VSS             1.14% / 0.69%          1.09% (7.63 mV) / 0.64% (4.48 mV)
Wire length                           1,724,800 um           1,815,800 um
SLVT share                            10.28%                 13.53%
Scan flops flushed                    24,501                 25,065
Mutants, general / control            27 of 30, 19 of 20     26 of 30, 19 of 20
RTL compare points on random cycles   108 of 77,575          109 of 79,267
Liberty arcs over 2 ps                0 of 24                0 of 24
``clk`` pin load, SS / FF (Liberty)   15.3 / 15.8 fF         3.9 / 4.3 fF
===================================== ====================== ======================================

Not run
-------

``make signoff`` as one command, and so ``--record``: ``runs/signoff.csv`` keeps the figures of
run r19. The command's ``record``, ``frozen``, ``rebuilt``, ``levels`` and ``faults`` checks
were left out of the ``--only`` lists; in r19 they had nothing to judge. The SDC audits with the
clock check (started at 14:43) had not ended when this work stopped at about 19:30, so their
lines and the port-register figures are not given here. Their timer sessions had timed the
1,403 ports twice in the shift mode and 646 of them on the func mode's second pass. A run of the
clock check alone, begun at 18:49 once memory was free, times the ports one at a time as well
and had not ended either. The third run, with the DRC check, ended at 18:05.
