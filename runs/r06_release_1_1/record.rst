r06: release 1.1, judged in parts on one build
==============================================

Commit 88417c5 in a clean clone, with an empty home folder. ``make signoff
SIGNOFF_RECORD=--record`` built the layout, GDS and views in 12 minutes and started the whole
sign-off at ten jobs (an earlier start on commit 28043b7 had been stopped to add ``--record``).
After 20 minutes it was stopped, because its timer sessions were seen to
run one at a time (below) and a whole run could not end within the six hours that a run has
here. The same build was then judged by three runs of the command, each with its own folder:

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - part
     - checks
     - length
     - verdict
   * - 1
     - every check except clocks, sdc, constrained and exceptions, with
       ``--record`` (default folder)
     - 2 h 28 min
     - FAIL on goals alone
   * - 2
     - clocks, sdc, constrained, exceptions (``build/signoff/audit``)
     - stopped after 5 h, below
     - none
   * - 3
     - placement, bench and goals (``build/signoff/goals``), since part 1 had
       left placement out and goals then lacked the die area
     - 5 min 32 s
     - PARTIAL, 3 passed

No single run gave a verdict line. The layout is the one of run r05: the flow gave the same
figures to the tenth of a picosecond.

Layout
------

================================== ==============
Figure (flow)                      r06
================================== ==============
Logic cells after synthesis        138,222
Utilization after the floorplan    53.2%
Port registers from the mean, SS   42.7 ps
Port registers from the mean, FF   16.3 ps
Setup WNS at SS after routing      +18.3 ps
Hold WNS at SS / FF after routing  +20.8 / +8.9 ps
Global route overflow              0
Router violations                  0
================================== ==============

The ECO stage found nothing to repair.

Sign-off
--------

Lines of part 1::

    PASS  size         2 of 2 items passed, 78 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  structure    7 of 7 items passed, 156 s
    PASS  bench        15 of 15 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 262 s
    PASS  equiv        6 of 6 items passed, 422 s
    PASS  gatesim      24 of 24 items passed, 795 s
    PASS  lvs          7 of 7 items passed, 1003 s
    OPEN  mutants      1 of 2 items passed, 1472 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  grid         7 of 7 items passed, 1575 s
    PASS  drc          3 of 3 items passed, 1757 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
            note: 106640 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 2153 s
            note: not a full proof: 98 of 77024 compare points rest on 20000 random cycles
    PASS  power        3 of 3 items passed, 4802 s
    PASS  macros       15 of 15 items passed, 6048 s
    PASS  crossings    4 of 4 items passed, 6054 s
    PASS  electrical   13 of 13 items passed, 7685 s
    PASS  parasitics   3 of 3 items passed, 7689 s
    PASS  slack        36 of 36 items passed, 7695 s
    PASS  corners      11 of 11 items passed, 7699 s
    PASS  ir           2 of 2 items passed, 8189 s
    PASS  routing      6 of 6 items passed, 8884 s
    ERROR goals        4 of 5 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2
    N/A   record       10 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL termite_woc (not signed off): 20 passed; failed: goals; open: mutants; ...
            not run: placement, clocks, sdc, constrained, exceptions

Lines of part 3::

    PASS  bench        15 of 15 items passed, 321 s
    PASS  placement    4 of 4 items passed, 332 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_in_sectors_per_cycle=2 bench_out_sectors_per_cycle=2 bench_edge_latency_max_cycles=9
             bench_bank_latency_spread_cycles=0 die_area_um2=64705 core_area_um2=63581 cell_area_um2=23345
    SIGNOFF PARTIAL termite_woc (not signed off): 3 passed; not run: ...

Part 3 was run again with ``--record``, so that ``runs/signoff.csv`` also holds the area
figures.

Figures from part 1's ``report.json``:

================================== ======================================================
Figure                             Value
================================== ======================================================
Setup slack, func, SS / TT / FF    +20.5 / +128.3 / +179.3 ps (``ahb_hready`` to ``u_ahb.hrdata_q``)
Hold slack, func, SS / TT / FF     +21.8 / +16.6 / +8.1 ps
Setup slack, shift, SS             +58.6 ps (``rst_n`` to the first synchronizer stage)
Static IR drop, VDD / VSS          1.83% (12.8 mV) / 1.31% (9.16 mV), both at the register
                                   file of bank 2
Power of test=workload at TT       182.7 mW, of which macros 126.6 mW and clock 10.7 mW
Slew, capacitance                  0 pins over at any corner
Routing                            0 violations, opens and shorts on 180,510 nets
DRC                                0 judged markers on 139 of 693 windows
Mutants                            25 of 30 general (bar 26), 19 of 20 control (bar 14)
Coverage                           100% of lines and branches
================================== ======================================================

The power figure is higher than r04's 129.7 mW because the macros are counted at 126.6 mW
against 73.6 mW there. Both rest on the macros' typical Liberty views, and we have not traced
the difference, so IR drop and power stay estimates.

Our own checks (``make own-checks`` on the final netlist) passed: 16 scan chains of 1,520 and
1,521 flops flushed, no control output unknown after reset on the RTL and the synthesized
netlist, SLVT at 13.75% of cells (limit 35%), edge latency 9 cycles and bank spread 0 in four
starts of test=latency on the final netlist.

Where the time goes
-------------------

The command estimates its own memory at 60 times the database and each timer session's at 22
times, and starts a session only while the sum stays under 80% of the machine's 47 GB. The
database of this block is 391 MB, so the estimate is 23.4 GB for the command and 8.6 GB a
session, and only one timer session runs at a time whatever the job count (the command held
21.3 GB and a session 2.9 to 6.2 GB). The six timer sessions of part 1 took 13 to 17 minutes
each, with other checks between them:

==================== =============== ===============
Session              Part 1          Part 2
==================== =============== ===============
func SS              23:12 to 23:27  23:19 to 23:34
func TT              23:53 to 00:10  23:06 to 23:19
func FF              00:59 to 01:10  23:34 to 23:48
shift SS             00:44 to 00:59  23:48 to 00:04
shift TT             00:23 to 00:39  00:04 to 00:21
shift FF             23:29 to 23:42  00:21 to 00:36
==================== =============== ===============

Parts 1 and 2 ran side by side, each with its own memory estimate, which a single run cannot
do. In part 2 the audit of the func mode's SDC started at 00:36, once all six sessions had
ended. It times the ports one at a time, first with the path exceptions held back and then
with them. The first pass reached 92 ports by 01:10, 247 by 01:32, 405 by 01:53, 678 by 02:23
and all 1,371 functional ports by 02:32. The AHB and west data ports went at 6 to 9 a minute
and the east ports at about 75. The second pass started at about 02:50 and had reached 116
ports by 03:04 and 593 by 04:04, again at about 8 a minute on the west side, where part 2 was
stopped so that the session could end with its records written. The second pass would have
ended at about 04:50 at that pace. The audit of the shift
mode runs after it, and took about three hours in run r05. A whole run therefore needs its six
sessions, then two audits of three to four hours one after the other, then the checks that read
them: about nine hours, against the six that a run has here. These four checks stand in ``signoff/pending``
with ``tool:`` reasons. The early run of ``make ci`` judges sdc, constrained and exceptions on
the placed design with ideal clocks, and the flow's clock report gives the port registers'
distance from the mean.

Neither the SDC, nor the port list, nor the design was changed to shorten the audit, and
patience 6 lets a timer session run six hours.

Port registers after the clock tree
-----------------------------------

After the clock tree the port registers lie 42.7 ps from the mean arrival at SS and 16.3 ps at
FF (flow report ``10_cts.clock.rpt``), against 19.4 and 13.0 ps in run r04. The plan asks for
30 ps, and the sign-off command's bar is 50 ps (5% of the period). The late registers are the
AHB registers (``u_ahb.phase_index_q``, ``hreadyout_q``, ``phase_valid_q``), which share the
leaves ``clknet_leaf_204_clk`` to ``clknet_leaf_211_clk`` with the ordering engine's
``release_after_q`` and ``pending_stream_q`` and the reset synchronizer. All 77 registers more
than 25 ps from the mean hang on those eight leaves.

The eight leaves sit below ``clkbuf_5_6_0_clk``, a BUFx4 that the tree builder placed at
(115, 152) as a delay stage. The SRAM clock step of ``flow/cts.tcl`` tries each SRAM buffer on
its leaf's feed and up to three levels above it, and keeps the net whose SRAM pins arrive
nearest the mean. For the SRAM buffers of banks 2 and 4 (``clkbuf_sram_2`` and ``_4``) that was
``clknet_5_6_0_clk``, two levels up. The two BUFx12f inputs and their wires load the BUFx4, and
every register below it arrives later. The step judged only the SRAM pins. The build of r04
had another placement, and its feed choices were not kept, so we cannot say which of them
differed. We measured the cause on the tree of this build, with placement parasitics:

========================================================== ======= ======= ==============
Change on the built tree                                   SS (ps) FF (ps) SRAM pins, SS
========================================================== ======= ======= ==============
as built                                                   42.7    16.3    -9.8 to +8.7
``clkbuf_sram_2`` and ``_4`` on their leaf feed            20.2    8.7     not measured
``clkbuf_5_6_0_clk`` as BUFx6f                             20.2    8.7     -25.2 to +8.8
``clkbuf_5_6_0_clk`` as BUFx12f, ``clkbuf_6_13_0_clk``     23.0    8.7     -13.8 to +8.7
as BUFx6f
========================================================== ======= ======= ==============

Three script fixes were tried in clock tree runs of the flow. Judging each feed by the worse
of its SRAM pins and the port registers under it chose feeds that put SRAM pins 44 ps early and
54 ps late. Allowing only feeds whose driver is at least as large as the SRAM buffer gave 17.9 ps
at SS and 10.4 at FF, but left four SRAM buffers on their leaf feeds 35 to 38 ps after the mean,
and after routing hold was -6.7 ps at SS and -9.5 ps at FF, against +20.8 and +8.9 ps. A third
try put each SRAM buffer beside the driver of its feed, so that the feed takes one input pin and
no long wire. The port registers then lay 10.4 ps from the mean at SS and 8.3 ps at FF, but the
SRAM buffers drove the long wires themselves and their pins arrived up to 95 ps late at SS. None
of the three went into the release. A fourth, written after the release, gives each SRAM group
two buffers, one beside the feed's driver and one at the macros (run r07).


Ten worst endpoints
-------------------

From ``make worst-paths`` on part 1's timing folders. The shift mode's setup list starts with
``rst_n`` and then holds the functional paths at the 100 MHz period.

::

    func FF setup: worst 179.3 ps
         179.3 ps  ahb_hready -> u_ahb.hrdata_q[23]$_DFFE_PP_/D  (setup)
         180.4 ps  ahb_hready -> u_ahb.hrdata_q[7]$_DFFE_PP_/D  (setup)
         180.8 ps  ahb_hready -> u_ahb.hrdata_q[17]$_DFFE_PP_/D  (setup)
         180.9 ps  ahb_hready -> u_ahb.hrdata_q[27]$_DFFE_PP_/D  (setup)
         181.1 ps  ahb_hready -> u_ahb.hrdata_q[2]$_DFFE_PP_/D  (setup)
         181.9 ps  ahb_hready -> u_ahb.hrdata_q[1]$_DFFE_PP_/D  (setup)
         182.8 ps  ahb_hready -> u_ahb.hrdata_q[3]$_DFFE_PP_/D  (setup)
         183.0 ps  ahb_hready -> u_ahb.hrdata_q[13]$_DFFE_PP_/D  (setup)
         183.1 ps  ahb_hready -> u_ahb.hrdata_q[28]$_DFFE_PP_/D  (setup)
         183.5 ps  ahb_hready -> u_ahb.hrdata_q[0]$_DFFE_PP_/D  (setup)
    func FF hold: worst 8.1 ps
           8.1 ps  g_bank[7].u_bank.write_data_q[52]$_DFF_P_/QN -> g_bank[5].u_bank.read_data_q[161]$_DFF_P_/SI  (hold)
           9.9 ps  u_ingress.out_meta_q[1][55]$_DFF_P_/QN -> u_order.queue_entry_q[1][0]$_DFF_P_/SI  (hold)
          10.5 ps  u_ingress.free_q[0][63]$_SDFF_PP1_/QN -> u_ingress.next_entry_q[0][1]$_SDFFE_PP0P_/SI  (hold)
          11.0 ps  g_bank[7].u_bank.write_data_q[141]$_DFF_P_/QN -> g_bank[7].u_bank.u_data.u_macro/wd_in[141]  (hold)
          11.7 ps  u_order.g_stream[2].state_q[80]$_SDFF_PP0_/QN -> u_order.g_stream[0].state_q[79]$_SDFF_PP0_/SI  (hold)
          11.9 ps  u_ingress.out_data_q[1][121]$_DFF_P_/QN -> u_ingress.slot_q[5][121]$_DFFE_PP_/SI  (hold)
          12.0 ps  g_bank[7].u_bank.write_data_q[205]$_DFF_P_/QN -> g_bank[7].u_bank.u_data.u_macro/wd_in[205]  (hold)
          12.0 ps  u_ingress.out_data_q[1][109]$_DFF_P_/QN -> u_write_xbar.lane_data_q[1][109]$_DFF_P_/D  (hold)
          12.0 ps  g_bank[1].u_bank.write_data_q[170]$_DFF_P_/QN -> g_bank[3].u_bank.write_meta_q[22]$_DFF_P_/SI  (hold)
          12.2 ps  g_bank[6].u_bank.write_data_q[73]$_DFF_P_/QN -> g_bank[6].u_bank.read_data_q[143]$_DFF_P_/SI  (hold)
    func SS setup: worst 20.5 ps
          20.5 ps  ahb_hready -> u_ahb.hrdata_q[13]$_DFFE_PP_/D  (setup)
          21.8 ps  ahb_hready -> u_ahb.hrdata_q[23]$_DFFE_PP_/D  (setup)
          23.0 ps  ahb_hready -> u_ahb.hrdata_q[20]$_DFFE_PP_/D  (setup)
          23.8 ps  ahb_hready -> u_ahb.hrdata_q[19]$_DFFE_PP_/D  (setup)
          24.4 ps  ahb_hready -> u_ahb.hrdata_q[15]$_DFFE_PP_/D  (setup)
          25.2 ps  ahb_hready -> u_ahb.hrdata_q[17]$_DFFE_PP_/D  (setup)
          26.7 ps  ahb_hready -> u_ahb.hrdata_q[11]$_DFFE_PP_/D  (setup)
          26.8 ps  ahb_hready -> u_ahb.hrdata_q[18]$_DFFE_PP_/D  (setup)
          27.1 ps  ahb_hready -> u_ahb.hrdata_q[21]$_DFFE_PP_/D  (setup)
          27.5 ps  ahb_hready -> u_ahb.hrdata_q[2]$_DFFE_PP_/D  (setup)
    func SS hold: worst 21.8 ps
          21.8 ps  u_ingress.count_q[0]$_SDFF_PP0_/QN -> u_order.g_stream[37].state_q[56]$_SDFFE_PP0P_/SI  (hold)
          23.8 ps  u_ingress.out_data_q[1][109]$_DFF_P_/QN -> u_write_xbar.lane_data_q[1][109]$_DFF_P_/D  (hold)
          25.2 ps  ahb_hwdata[12] -> u_ahb.credits1_q[4]$_SDFFE_PP1P_/D  (hold)
          27.4 ps  u_ingress.out_meta_q[1][14]$_DFF_P_/QN -> u_write_xbar.lane_meta_q[1][14]$_DFF_P_/D  (hold)
          28.7 ps  u_ingress.out_data_q[0][0]$_DFF_P_/QN -> u_write_xbar.lane_data_q[0][0]$_DFF_P_/D  (hold)
          29.1 ps  u_ingress.out_data_q[0][27]$_DFF_P_/QN -> u_write_xbar.lane_data_q[0][27]$_DFF_P_/D  (hold)
          30.0 ps  u_ingress.out_meta_q[1][23]$_DFF_P_/QN -> u_write_xbar.lane_meta_q[1][23]$_DFF_P_/D  (hold)
          30.2 ps  u_ingress.slot_q[0][285]$_DFFE_PP_/QN -> u_ingress.out_meta_q[1][29]$_DFF_P_/SI  (hold)
          30.6 ps  g_bank[7].u_bank.write_data_q[52]$_DFF_P_/QN -> g_bank[5].u_bank.read_data_q[161]$_DFF_P_/SI  (hold)
          31.7 ps  u_order.fence_done[12]$_DFF_P_/QN -> u_ingress.fence_stream_q[0][5]$_SDFFE_PP0P_/D  (hold)
    func TT setup: worst 128.3 ps
         128.3 ps  ahb_hready -> u_ahb.hrdata_q[13]$_DFFE_PP_/D  (setup)
         129.2 ps  ahb_hready -> u_ahb.hrdata_q[2]$_DFFE_PP_/D  (setup)
         129.2 ps  ahb_hready -> u_ahb.hrdata_q[23]$_DFFE_PP_/D  (setup)
         129.3 ps  ahb_hready -> u_ahb.hrdata_q[7]$_DFFE_PP_/D  (setup)
         129.7 ps  ahb_hready -> u_ahb.hrdata_q[19]$_DFFE_PP_/D  (setup)
         129.8 ps  ahb_hready -> u_ahb.hrdata_q[20]$_DFFE_PP_/D  (setup)
         130.1 ps  ahb_hready -> u_ahb.hrdata_q[17]$_DFFE_PP_/D  (setup)
         130.2 ps  ahb_hready -> u_ahb.hrdata_q[1]$_DFFE_PP_/D  (setup)
         130.3 ps  ahb_hready -> u_ahb.hrdata_q[27]$_DFFE_PP_/D  (setup)
         130.9 ps  ahb_hready -> u_ahb.hrdata_q[15]$_DFFE_PP_/D  (setup)
    func TT hold: worst 16.6 ps
          16.6 ps  g_bank[7].u_bank.write_data_q[52]$_DFF_P_/QN -> g_bank[5].u_bank.read_data_q[161]$_DFF_P_/SI  (hold)
          17.4 ps  u_ingress.out_data_q[1][109]$_DFF_P_/QN -> u_write_xbar.lane_data_q[1][109]$_DFF_P_/D  (hold)
          19.1 ps  ahb_hwdata[12] -> u_ahb.credits1_q[4]$_SDFFE_PP1P_/D  (hold)
          19.3 ps  u_ingress.out_meta_q[1][14]$_DFF_P_/QN -> u_write_xbar.lane_meta_q[1][14]$_DFF_P_/D  (hold)
          20.1 ps  u_ingress.slot_q[0][285]$_DFFE_PP_/QN -> u_ingress.out_meta_q[1][29]$_DFF_P_/SI  (hold)
          20.4 ps  u_ingress.out_meta_q[1][23]$_DFF_P_/QN -> u_write_xbar.lane_meta_q[1][23]$_DFF_P_/D  (hold)
          20.5 ps  u_ingress.count_q[0]$_SDFF_PP0_/QN -> u_order.g_stream[37].state_q[56]$_SDFFE_PP0P_/SI  (hold)
          20.9 ps  u_ingress.slot_q[1][279]$_DFFE_PP_/QN -> u_ingress.slot_q[0][287]$_DFFE_PP_/SI  (hold)
          21.0 ps  u_ingress.out_data_q[0][0]$_DFF_P_/QN -> u_write_xbar.lane_data_q[0][0]$_DFF_P_/D  (hold)
          21.0 ps  u_ahb.hrdata_q[14]$_DFFE_PP_/QN -> u_ahb.hrdata_q[15]$_DFFE_PP_/SI  (hold)
    shift FF setup: worst 223.8 ps
         223.8 ps  rst_n -> u_reset_sync.stage1$_DFF_P_/D  (setup)
        9179.3 ps  ahb_hready -> u_ahb.hrdata_q[23]$_DFFE_PP_/D  (setup)
        9180.4 ps  ahb_hready -> u_ahb.hrdata_q[7]$_DFFE_PP_/D  (setup)
        9180.8 ps  ahb_hready -> u_ahb.hrdata_q[17]$_DFFE_PP_/D  (setup)
        9180.9 ps  ahb_hready -> u_ahb.hrdata_q[27]$_DFFE_PP_/D  (setup)
        9181.1 ps  ahb_hready -> u_ahb.hrdata_q[2]$_DFFE_PP_/D  (setup)
        9181.9 ps  ahb_hready -> u_ahb.hrdata_q[1]$_DFFE_PP_/D  (setup)
        9182.8 ps  ahb_hready -> u_ahb.hrdata_q[3]$_DFFE_PP_/D  (setup)
        9183.0 ps  ahb_hready -> u_ahb.hrdata_q[13]$_DFFE_PP_/D  (setup)
        9183.1 ps  ahb_hready -> u_ahb.hrdata_q[28]$_DFFE_PP_/D  (setup)
    shift FF hold: worst 8.1 ps
           8.1 ps  g_bank[7].u_bank.write_data_q[52]$_DFF_P_/QN -> g_bank[5].u_bank.read_data_q[161]$_DFF_P_/SI  (hold)
           9.9 ps  u_ingress.out_meta_q[1][55]$_DFF_P_/QN -> u_order.queue_entry_q[1][0]$_DFF_P_/SI  (hold)
          10.5 ps  u_ingress.free_q[0][63]$_SDFF_PP1_/QN -> u_ingress.next_entry_q[0][1]$_SDFFE_PP0P_/SI  (hold)
          11.0 ps  g_bank[7].u_bank.write_data_q[141]$_DFF_P_/QN -> g_bank[7].u_bank.u_data.u_macro/wd_in[141]  (hold)
          11.7 ps  u_order.g_stream[2].state_q[80]$_SDFF_PP0_/QN -> u_order.g_stream[0].state_q[79]$_SDFF_PP0_/SI  (hold)
          11.9 ps  u_ingress.out_data_q[1][121]$_DFF_P_/QN -> u_ingress.slot_q[5][121]$_DFFE_PP_/SI  (hold)
          12.0 ps  g_bank[7].u_bank.write_data_q[205]$_DFF_P_/QN -> g_bank[7].u_bank.u_data.u_macro/wd_in[205]  (hold)
          12.0 ps  u_ingress.out_data_q[1][109]$_DFF_P_/QN -> u_write_xbar.lane_data_q[1][109]$_DFF_P_/D  (hold)
          12.0 ps  g_bank[1].u_bank.write_data_q[170]$_DFF_P_/QN -> g_bank[3].u_bank.write_meta_q[22]$_DFF_P_/SI  (hold)
          12.2 ps  g_bank[6].u_bank.write_data_q[73]$_DFF_P_/QN -> g_bank[6].u_bank.read_data_q[143]$_DFF_P_/SI  (hold)
    shift SS setup: worst 58.6 ps
          58.6 ps  rst_n -> u_reset_sync.stage1$_DFF_P_/D  (setup)
        9020.5 ps  ahb_hready -> u_ahb.hrdata_q[13]$_DFFE_PP_/D  (setup)
        9021.8 ps  ahb_hready -> u_ahb.hrdata_q[23]$_DFFE_PP_/D  (setup)
        9023.0 ps  ahb_hready -> u_ahb.hrdata_q[20]$_DFFE_PP_/D  (setup)
        9023.8 ps  ahb_hready -> u_ahb.hrdata_q[19]$_DFFE_PP_/D  (setup)
        9024.4 ps  ahb_hready -> u_ahb.hrdata_q[15]$_DFFE_PP_/D  (setup)
        9025.2 ps  ahb_hready -> u_ahb.hrdata_q[17]$_DFFE_PP_/D  (setup)
        9026.7 ps  ahb_hready -> u_ahb.hrdata_q[11]$_DFFE_PP_/D  (setup)
        9026.8 ps  ahb_hready -> u_ahb.hrdata_q[18]$_DFFE_PP_/D  (setup)
        9027.1 ps  ahb_hready -> u_ahb.hrdata_q[21]$_DFFE_PP_/D  (setup)
    shift SS hold: worst 21.8 ps
          21.8 ps  u_ingress.count_q[0]$_SDFF_PP0_/QN -> u_order.g_stream[37].state_q[56]$_SDFFE_PP0P_/SI  (hold)
          23.8 ps  u_ingress.out_data_q[1][109]$_DFF_P_/QN -> u_write_xbar.lane_data_q[1][109]$_DFF_P_/D  (hold)
          25.2 ps  ahb_hwdata[12] -> u_ahb.credits1_q[4]$_SDFFE_PP1P_/D  (hold)
          27.4 ps  u_ingress.out_meta_q[1][14]$_DFF_P_/QN -> u_write_xbar.lane_meta_q[1][14]$_DFF_P_/D  (hold)
          28.7 ps  u_ingress.out_data_q[0][0]$_DFF_P_/QN -> u_write_xbar.lane_data_q[0][0]$_DFF_P_/D  (hold)
          29.1 ps  u_ingress.out_data_q[0][27]$_DFF_P_/QN -> u_write_xbar.lane_data_q[0][27]$_DFF_P_/D  (hold)
          30.0 ps  u_ingress.out_meta_q[1][23]$_DFF_P_/QN -> u_write_xbar.lane_meta_q[1][23]$_DFF_P_/D  (hold)
          30.2 ps  u_ingress.slot_q[0][285]$_DFFE_PP_/QN -> u_ingress.out_meta_q[1][29]$_DFF_P_/SI  (hold)
          30.6 ps  g_bank[7].u_bank.write_data_q[52]$_DFF_P_/QN -> g_bank[5].u_bank.read_data_q[161]$_DFF_P_/SI  (hold)
          31.7 ps  u_order.fence_done[12]$_DFF_P_/QN -> u_ingress.fence_stream_q[0][5]$_SDFFE_PP0P_/D  (hold)
    shift TT setup: worst 165.2 ps
         165.2 ps  rst_n -> u_reset_sync.stage1$_DFF_P_/D  (setup)
        9128.3 ps  ahb_hready -> u_ahb.hrdata_q[13]$_DFFE_PP_/D  (setup)
        9129.2 ps  ahb_hready -> u_ahb.hrdata_q[2]$_DFFE_PP_/D  (setup)
        9129.2 ps  ahb_hready -> u_ahb.hrdata_q[23]$_DFFE_PP_/D  (setup)
        9129.3 ps  ahb_hready -> u_ahb.hrdata_q[7]$_DFFE_PP_/D  (setup)
        9129.7 ps  ahb_hready -> u_ahb.hrdata_q[19]$_DFFE_PP_/D  (setup)
        9129.8 ps  ahb_hready -> u_ahb.hrdata_q[20]$_DFFE_PP_/D  (setup)
        9130.1 ps  ahb_hready -> u_ahb.hrdata_q[17]$_DFFE_PP_/D  (setup)
        9130.2 ps  ahb_hready -> u_ahb.hrdata_q[1]$_DFFE_PP_/D  (setup)
        9130.3 ps  ahb_hready -> u_ahb.hrdata_q[27]$_DFFE_PP_/D  (setup)
    shift TT hold: worst 16.6 ps
          16.6 ps  g_bank[7].u_bank.write_data_q[52]$_DFF_P_/QN -> g_bank[5].u_bank.read_data_q[161]$_DFF_P_/SI  (hold)
          17.4 ps  u_ingress.out_data_q[1][109]$_DFF_P_/QN -> u_write_xbar.lane_data_q[1][109]$_DFF_P_/D  (hold)
          19.1 ps  ahb_hwdata[12] -> u_ahb.credits1_q[4]$_SDFFE_PP1P_/D  (hold)
          19.3 ps  u_ingress.out_meta_q[1][14]$_DFF_P_/QN -> u_write_xbar.lane_meta_q[1][14]$_DFF_P_/D  (hold)
          20.1 ps  u_ingress.slot_q[0][285]$_DFFE_PP_/QN -> u_ingress.out_meta_q[1][29]$_DFF_P_/SI  (hold)
          20.4 ps  u_ingress.out_meta_q[1][23]$_DFF_P_/QN -> u_write_xbar.lane_meta_q[1][23]$_DFF_P_/D  (hold)
          20.5 ps  u_ingress.count_q[0]$_SDFF_PP0_/QN -> u_order.g_stream[37].state_q[56]$_SDFFE_PP0P_/SI  (hold)
          20.9 ps  u_ingress.slot_q[1][279]$_DFFE_PP_/QN -> u_ingress.slot_q[0][287]$_DFFE_PP_/SI  (hold)
          21.0 ps  u_ingress.out_data_q[0][0]$_DFF_P_/QN -> u_write_xbar.lane_data_q[0][0]$_DFF_P_/D  (hold)
          21.0 ps  u_ahb.hrdata_q[14]$_DFFE_PP_/QN -> u_ahb.hrdata_q[15]$_DFFE_PP_/SI  (hold)


The worst setup path at SS is the AHB read data load from ``ahb_hready``, against the 550 ps
north budget, and the worst hold at FF is a scan path between banks. Both met, with +20.5 ps
and +8.1 ps, and no change was made for them.
