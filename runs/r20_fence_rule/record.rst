r20: a fence no longer orders same-sector writes
================================================

Release 1.6 (run r19) still let one stream's fences hold both ports for every other stream. A
stream that sends eight writes to buckets 0 to 7, a fence, a write to bucket 8 and a second fence,
and then writes random sectors in 70% of the cycles while its GOs come 700 cycles late, held the
ports for 324 of 6,000 cycles in the bench (stream 16), and for none without the two fences. This
run changed the rule, built one layout of the result and ran the checks of the sign-off command
on it in runs with ``--only``, side by side, because a whole run takes about five hours
(below).

Cause
-----

A fence stamped at n of 1 or 2 was an ordering point, so it moved the buckets of every write
before it into ``sig_old``. Every later write of the stream to one of those buckets was hit,
waited in its bank as HOLDHEAD until its own epoch became the head and was never charged early.
Behind a 700-cycle GO that is one to two round trips, ten spread writes set about half of the 16
buckets, and the banks filled with hit writes. The bench phase that covers it failed on release
1.6 with::

    INFO fences behind a slow GO: stream 16 wrote 3966 times behind its two fences, 54 charged
    early, 391 waited over 600 cycles; ports held 324 of 6000 cycles
    BENCH ERROR cycle 15613: fences behind a slow GO: ports held for 324 of 6000 cycles behind
    two fences of stream 16

Design
------

Only a publish is an ordering point now. A fence still closes the tail at n of 1 or 2 and
completes as before, but it leaves the signatures and the old depth alone, so two writes to one
sector with only fences between them are order free. The interface already told the fabric to
take that order as free unless it waits for the fence's completion, and the guarantee and the
interface's rows now say so without the exception for a fence that closed an epoch.

A reviewer with no part in the change read the requirements, the specification and the
interface with a rough cycle model of the reviewer's own (rows L1 to L6 of
``doc/design_review.rst``). L1 showed that the same hold remained behind a publish followed by a
fence: the fence makes n = 3, writes that are not hit park up to the bank threshold, and hit
writes keep joining the tail. L2 showed that the parked backlog of about 384 writes that a
fencing stream builds under the bank flags is loaded into ``go1`` when its tail becomes the
second, which took ``go1`` to its limit at full rate. Two more stamping rules answer them:

* While the old depth is 1 (the last publish's epoch is the head) every relaxed write at n of 3
  or more is charged to the second, a hit one as HOLDHEAD. It then waits for exactly the
  publish's epoch, and nothing parks behind the fence.
* A write that is not hit is charged early once its stream's parked tail counts 64 writes.

The other rows changed the text only: the ``PARK_THRESHOLD`` bound (L3), the moment of the group
clear (L4), two sentences of the specification (L5) and the guarantee's exceptions, which now name
a later publish that needs a ninth epoch and the GO counter limit (L6, L2).

The pipeline model takes publishes alone as ordering points and has the charge behind a publish
(``model/README.rst``). ``make model`` ran all 29 runs as expected at four threads, the new
``pipeline_fence_order_point`` ending with the earlier rule's counterexample (a hit write with no
unretired publish before it) and ``pipeline_publish_bucket_lost`` with the order error. The
longest runs took 224 s (``pipeline_two_publishes_fence``) and 221 s, against the limit of 300 s.

Bench
-----

The reference model numbers order groups by publishes alone, which removes its earlier limit on
closing fences. The fences run has three phases behind a 700-cycle GO, each of which must see no
held cycle, and the ordering run two cases of the signature clears (``doc/verification.rst``).
Held cycles in the four-state simulator:

============================ =========== ============== ==========
Phase                        release 1.6 fence rule     this run
                                         alone
============================ =========== ============== ==========
two fences, 70%              324         0              0
two fences, every cycle                  81             0
publish and fence, 70%                   514            0
============================ =========== ============== ==========

"Fence rule alone" is the RTL with the first change and without the two stamping rules above.
The changed checks follow rules that the change altered: the 128-write tail now parks hit
writes behind a publish, the spread-sector phases expect the tail to stop at 64, the early charge
into the head and the window case close their epochs with publishes. Each still fails the copy
of the RTL that it was written against (``doc/verification.rst``).

Layout
------

The layout was built again from the same scripts, outline, floorplan, grid and pins. Flow
figures:

============================ =============== ===============
Figure                       r16, released   r20
============================ =============== ===============
Synthesized cells (size)     123,345         124,713
Setup WNS after routing, SS  +10.9 ps        +26.1 ps
Hold WNS after routing       -16.2 ps        -24.6 ps (SS), -21.0 ps (FF)
Hold WNS after the ECO round n/a             +9.5 ps
Global route overflow        0               0
============================ =============== ===============

The layout was built by ``make build/layout/final.gds views`` at eight threads in 12 minutes
(06:01 to 06:13), after a first build of the RTL with the fence rule alone (05:48 to 06:00)
that the review then changed. The ECO round mended the four hold misses with one buffer. ``make
finish`` drew ``layout.png`` and ``routed.png``; the floorplan, macros and pins are those of r16.

Sign-off
--------

Every check of the sign-off command that judged something in run r19 ran on the one layout of this
run, in runs with ``--only`` in folders of their own, from the working tree of the release's
sources. Checksums of the synthesized and final netlists, the final DEF and the GDS, taken after
the build, still matched after the pictures (07:14) and at 08:39, and no stage of the flow ran
again after the build. The runs went beside each other, and the memory of the machine was the
limit::

    signoff run signoff/termite_woc.toml --only sdc,constrained,exceptions,clocks -j 4 --out .../audit
    signoff run signoff/termite_woc.toml --only size,placement,structure,equiv,crossings,grid,lvs,
        macros,electrical,parasitics,slack,corners,ir,drc,rtl,routing,antenna -j 4 --out .../layoutchecks
    signoff run signoff/termite_woc.toml --only electrical,parasitics,slack,corners,ir,drc,rtl,
        routing -j 2 --out .../layoutchecks2
    signoff run signoff/termite_woc.toml --only lock,design,bench,coverage,mutants,gatesim,size,
        power,goals -j 3 --out .../benchchecks
    signoff run signoff/termite_woc.toml --only bench,placement,size,power,goals -j 4 --out .../goals2

The kernel's out-of-memory killer ended the second run after eight checks, while the audits, two
timer sessions of its own and the bench's compilers of the fourth run shared the 48 GB. Its eight
results stand as printed, and the third run took the rest at two jobs. Lines, notes left out but
those quoted::

    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 62 s
    PASS  placement    4 of 4 items passed, 109 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  crossings    4 of 4 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 587 s
    PASS  macros       15 of 15 items passed, 884 s
    PASS  lvs          7 of 7 items passed, 902 s
    (killed here)

    PASS  parasitics   3 of 3 items passed, 3632 s
    PASS  electrical   13 of 13 items passed, 3632 s
    PASS  slack        36 of 36 items passed, 3641 s
    PASS  corners      11 of 11 items passed, 3644 s
    PASS  ir           2 of 2 items passed, 4176 s
    PASS  routing      6 of 6 items passed, 4510 s
    PASS  rtl          7 of 7 items passed, 4693 s
            note: not a full proof: 108 of 77575 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 7256 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
    figures: wire_length_um=1.7248e+06 period_ns=1 setup_slack_ns=0.026485 hold_slack_ns=0.009605
    SIGNOFF PARTIAL termite_woc (not signed off): 8 passed; not run: ...

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 2550 s
    PASS  bench        15 of 15 items passed, 2562 s
    PASS  power        3 of 3 items passed, 2816 s
    PASS  gatesim      24 of 24 items passed, 3410 s
    PASS  mutants      2 of 2 items passed, 3984 s
    ERROR goals        5 of 7 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
            fail synth_cells: 1.2471e+05 (at most 1.11e+05) [open: ...]
    figures: bench_in_sectors_per_cycle=2 bench_out_sectors_per_cycle=2
            bench_edge_latency_max_cycles=9 bench_bank_latency_spread_cycles=0
            synth_cells=1.2471e+05 power_mw=126.82
    SIGNOFF FAIL termite_woc (not signed off): 8 passed; failed: goals; not run: ...

The goals check of the fourth run had only the figures that the run measured, so it erred on the
die area. The fifth run measured the bench, placement, size and power again and judged them::

    PASS  size         2 of 2 items passed, 59 s
    PASS  placement    4 of 4 items passed, 85 s
    PASS  bench        15 of 15 items passed, 500 s
    PASS  power        3 of 3 items passed, 1526 s
    OPEN  goals        7 of 8 items passed, 0 s
            fail synth_cells: 1.2471e+05 (at most 1.11e+05) [open: ...]
    figures: bench_in_sectors_per_cycle=2 bench_out_sectors_per_cycle=2
            bench_edge_latency_max_cycles=9 bench_bank_latency_spread_cycles=0
            synth_cells=1.2471e+05 die_area_um2=64705 core_area_um2=63581 cell_area_um2=20332
            power_mw=126.82
    SIGNOFF PARTIAL termite_woc (not signed off): 4 passed; open: goals; not run: ...

The first run, the SDC audits and the clock check, began at 06:13 and ended at 10:45. Its timer
sessions finished the first of their two passes over the 1,403 ports at about 08:48::

    PASS  exceptions   3 of 3 items passed, 16303 s
    PASS  constrained  19 of 19 items passed, 16304 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  clocks       10 of 10 items passed, 16304 s
    PASS  sdc          22 of 22 items passed, 16306 s
    figures: timed_endpoints=1.0776e+05 exceptions=4 excepted_endpoints=4 max_delays_ns=1
    SIGNOFF PARTIAL termite_woc (not signed off): 4 passed; not run: ...

The port registers lie 18.3 ps from the mean register arrival at SS (``u_ahb.phase_index_q[1]`` at
worst, of 1,405 port registers), 14.4 ps at TT and 11.6 ps at FF, against the plan's 30 ps and the
command's 50 ps. The mean arrival is 327.3, 239.7 and 191.2 ps at SS, TT and FF, the register clock
pins spread by 30.5 ps and the worst clock slew is 30.3 ps at TT.

The mutant draw caught 27 of 30 general and 19 of 20 control mutants. The survivors are 4, 21,
22 and 103, as in run r19. A first run of the bench change left two more: mutant 20 (the
``sig_old`` clear in a cycle with a stamp) and control mutant 95 (the group clear's term on
tracker 17). The ordering run's case of a publish stamped as the head's count reaches zero fails
a copy with mutant 20 on every tracker, and the command now credits random seed 2 with it. The
group clear case was first written for tracker 12 alone and now runs on every tracker, and the
command credits test=ordering with mutant 95.

Own checks after the command (``make own-checks`` with the final netlist and DEF, and ``make
latency latency-table`` pointed at the gate-level logs of the fourth run)::

    scan-flush: PASS 16 chains, 24501 flops flushed
    four-state: PASS rtl: no control output is unknown after the reset
    four-state: PASS synth: no control output is unknown after the reset
    slvt-share: PASS 10.28% against 35%
    latency: PASS 4 starts of test=latency on the final netlist
    latency_table: PASS 8 banks in each of 4 logs, written to build/views/latency.rst
    liberty_compare: PASS 24 arcs within 2 ps of the routed block (0 through an SRAM)

The last line is printed for the slow and the fast corner; the largest difference is 0.94 ps
(``link0_valid``, late falling, slow corner). ``make own-checks`` itself ended with an error,
because its latency checks look for the gate-level logs in the default sign-off folder.

Figures
-------

===================================== ====================== ======================================
Figure                                r19 (1.6)              r20
===================================== ====================== ======================================
synth_cells                           123,345                124,713
Logic cells (size check), registers   122,826, 24,502        124,287, 24,502
Setup slack at SS                     +28.8 ps               +26.5 ps (``u_ahb.hrdata_q[3]`` from
                                                             ``ahb_hready``)
Hold slack, SS / TT / FF              +21.4 / +12.9 / +4.5   +18.6 / +15.6 / +9.6 ps
power_mw (TT, test=workload)          127.46 mW (macros      126.82 mW (macros 77.50, clock 11.06)
                                      77.42, clock 11.79)
Static IR drop, VDD / VSS             1.21% / 0.63%          1.14% (7.95 mV) / 0.69% (4.84 mV)
Wire length                           1,726,155 um           1,724,800 um
SLVT share                            10.79%                 10.28%
Mutants, general / control            27 of 30, 19 of 20     27 of 30, 19 of 20
RTL compare points on random cycles   100 of 77,575          108 of 77,575
Liberty arcs over 2 ps                0 of 24                0 of 24
===================================== ====================== ======================================

Not run
-------

``make signoff`` as one command, and so ``--record``: ``runs/signoff.csv`` keeps the figures of
run r19. The command's ``record``, ``frozen``, ``rebuilt``, ``levels`` and ``faults`` checks
were left out of the ``--only`` lists; in r19 they had nothing to judge.

``make throughput-seeds`` on the final RTL gave the same rates as on release 1.6: 2.0 in and out
after the prefill on seeds 1 to 20, and from empty 1.9988 at worst with 49 picks lost in all.
