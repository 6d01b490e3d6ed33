r08: release 1.2, one whole sign-off run
========================================

Commit c29fc54 in a clean clone. ``make signoff SIGNOFF_RECORD=--record`` built the block from
synthesis to GDS and the hand-off views in 11 minutes (05:28 to 05:39) and then ran the whole
sign-off at ten jobs, which ended with its verdict line at 09:12, 3 h 34 min after the command began and 3 h 44 min
after ``make signoff`` began.
It is the first run of the command on this block that reached a verdict line.

What changed
------------

Two changes since release 1.1 (run r06):

* The clock tree of run r07 (commit b08a9bd): each SRAM group has a second clock buffer beside
  the driver of its feed net (``runs/r07_sram_clock_feed``).
* The fill (commit c29fc54): ``flow/finish.tcl`` fills the rows with decap cells first, widest
  first, and plain fillers only in the gaps narrower than the smallest decap.

Every stage up to the ECO gave the same DEF as run r07, byte for byte, so the clock tree,
routing and ECO figures of the r07 record hold for this layout.

The fill and the database
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command estimates its own memory at 60 times the database that it writes from the
DEF, and each timer session's at 22 times, and starts a session only while the sum stays under
80% of the machine's memory (40.5 GB here). With plain fillers the rows held 803,270 fill
instances (542,233 of them two sites wide), which made up 148 MB of the 390 MB database (measured
by deleting them from the command's database of run r07). At 390 MB the command admitted one
timer session at a time, so the six sessions and the two SDC audits ran one after another and a
whole run needed about nine hours (record of r06, section Where the time goes).

With decap cells first the rows hold 122,870 decap cells (20,233 um2) and 109,421 plain fillers
(2,277 um2), 232,291 in all, and the database is 264 MB. The router's check after the fill
found no violation, and the sign-off drc and lvs checks passed on it (below). The kit gives the
decap cells no Liberty view, so their leakage is in no power figure of this run.

Sign-off
--------

Lines of the run (``build/signoff/termite_woc``), with the lock line and some notes left out.
The lock check compares the limits with a locked copy that the clean clone did not have beside
it, and was not applicable. The four notes on the audit-bound checks refer to the ``tool:`` rows
that ``signoff/pending`` held at commit c29fc54; the release commit removes them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 56 s
    PASS  placement    4 of 4 items passed, 118 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  structure    7 of 7 items passed, 135 s
    PASS  grid         7 of 7 items passed, 223 s
    PASS  bench        15 of 15 items passed, 314 s
    PASS  crossings    4 of 4 items passed, 411 s
    PASS  equiv        6 of 6 items passed, 473 s
    PASS  coverage     3 of 3 items passed, 505 s
    PASS  macros       15 of 15 items passed, 1184 s
    PASS  gatesim      24 of 24 items passed, 1307 s
    PASS  lvs          7 of 7 items passed, 1713 s
    PASS  power        3 of 3 items passed, 1770 s
    PASS  drc          3 of 3 items passed, 1921 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
            note: 106332 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 1971 s
            note: not a full proof: 96 of 77024 compare points rest on 20000 random cycles (u_sched.free_valid_q[0], u_sched.g_table[0].backlog_q[0], u_sched.g_table[0].backlog_q[1] and 93 more)
    OPEN  mutants      1 of 2 items passed, 2151 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: the row of signoff/pending]
    PASS  ir           2 of 2 items passed, 2168 s
            note: static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 15 pin shapes on M9
    PASS  electrical   13 of 13 items passed, 2218 s
    PASS  parasitics   3 of 3 items passed, 2222 s
    PASS  slack        36 of 36 items passed, 2229 s
    PASS  corners      11 of 11 items passed, 2229 s
    PASS  exceptions   3 of 3 items passed, 12782 s
            note: nothing fails under the pending row termite_woc:exceptions in signoff 1.6d: remove the row if its fault is mended
    PASS  constrained  19 of 19 items passed, 12783 s
            note: nothing fails under the pending row termite_woc:constrained in signoff 1.6d: remove the row if its fault is mended
    PASS  clocks       10 of 10 items passed, 12784 s
            note: nothing fails under the pending row termite_woc:clocks in signoff 1.6d: remove the row if its fault is mended
    PASS  sdc          22 of 22 items passed, 12785 s
            note: nothing fails under the pending row termite_woc:sdc in signoff 1.6d: remove the row if its fault is mended
    PASS  routing      6 of 6 items passed, 12806 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_in_sectors_per_cycle=2 bench_out_sectors_per_cycle=2 bench_edge_latency_max_cycles=9 bench_bank_latency_spread_cycles=0 synth_cells=1.3879e+05 die_area_um2=64705 core_area_um2=63581 cell_area_um2=23289 wire_length_um=2.0704e+06 power_mw=182.68 period_ns=1 setup_slack_ns=0.029449 hold_slack_ns=0.010435 timed_endpoints=1.0439e+05 exceptions=4 excepted_endpoints=4 max_delays_ns=1
    SIGNOFF OPEN termite_woc (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures from ``report.json``:

================================== ======================================================
Figure                             Value
================================== ======================================================
Setup slack, func, SS / TT / FF    +29.4 / +131.6 / +180.5 ps (``ahb_hready`` to ``u_ahb.hrdata_q``)
Hold slack, func, SS / TT / FF     +21.1 / +19.6 / +10.4 ps
Setup slack, shift, SS             +58.6 ps (``rst_n`` to the first synchronizer stage)
Clock: mean register arrival       322.4 ps at SS, 236.6 ps at TT, 189.1 ps at FF
Clock: port registers from the     15.2 ps at SS, 10.4 ps at TT, 7.6 ps at FF, 0 of 1,404
mean (bar 50 ps, plan 30 ps)       over (worst ``u_order.release_after_q[24]`` at SS and TT,
                                   ``u_ahb.status_q[1]`` at FF)
Clock: skew, slew                  28.7 ps of skew; slew 27.3 ps at TT (bar 60 ps)
SDC audit                          22 of 22 items in both modes at three corners
Constrained                        104,392 timed endpoints, 0 unconstrained; ``rst_n`` timed
                                   by ``set_max_delay`` alone
Exceptions                         4, each with its reason, covering 4 endpoints
Static IR drop, VDD / VSS          1.83% (12.8 mV) / 1.31% (9.16 mV), both at the register
                                   file of bank 2
Power of test=workload at TT       182.7 mW, of which macros 126.6 mW and clock 10.8 mW
Routing                            0 violations, opens and shorts on 179,869 nets,
                                   2,070,407 um of wire, M2 to M7
DRC                                0 judged markers on 139 of 693 windows (106,332 markers
                                   in the 12 unjudged stock rules, 106,640 in r06)
Equivalence (rtl)                  pass; 96 of 77,024 compare points rest on 20,000 random
                                   cycles (98 in r06)
Mutants                            25 of 30 general (bar 26), 19 of 20 control (bar 14)
Coverage                           100% of 1,179 lines and 380 branches
Cells                              138,204 logic cells (size), 24,327 registers
================================== ======================================================

Our own checks (``make own-checks`` on the final netlist, run by ``make signoff`` after the
command) passed: 16 scan chains of 1,520 and 1,521 flops flushed, no control output unknown
after reset on the RTL and the synthesized netlist, SLVT at 13.18% of the 175,041 standard cells
of the final DEF without taps, fillers and decaps (limit 35%; 13.75% in r06), and edge latency
9 cycles with bank spread 0 in four starts of test=latency on the final netlist.

Since the decap cells are new in this layout, a second run of the drc check alone on the same
GDS (``--only drc --seed 1``, its own folder) drew another 139 of the 693 windows and passed, in
1,022 s (104,817 markers in 13 unjudged stock rules); the two draws may share windows, and the
rest of the die was not checked by the deck.

``make views-compare`` on the run's hand-off views, after the run, put every setup and hold
arc of the Liberty models within 0.11 ps of the routed block's own timing at SS and 0.01 ps at
FF, and every clock to output arc within 0.79 ps and 0.41 ps, late arcs of the model later and
early ones earlier (24 arcs at each corner, PASS).

Where the time goes
-------------------

The command started at 05:39 and wrote its report at 09:12:42, 3 h 34 min later; the own checks
ended at 09:13:43. The database was 264 MB, so the command's estimate was 15.9 GB for itself
(it held 17.2 to 20.7 GB) and 5.8 GB a timer session, and two or three sessions ran side by side:

==================== =================== =============================================
Step                 Time                Note
==================== =================== =============================================
GDS, views, export   05:28 to 05:39      in ``make signoff`` before the command
Six timer sessions   05:43 to 06:16      two or three at a time, ending between
                                         05:55 and 06:16
Audit, shift mode    06:16 to 09:00      first pass of 1,403 ports by 07:55, second
                                         pass 07:55 to 09:00
Audit, func mode     06:16 to 09:12      first pass by about 07:56, second pass at
                                         8 to 12 ports a minute
Routing strips       06:11 to 06:16 and  strips 2 to 5 and the 21.3 um tiles waited
                     09:00 to 09:12      for memory until the shift audit ended
Audit-bound checks   09:12               exceptions, constrained, clocks and sdc read
                                         the two audits
==================== =================== =============================================

Every other check had ended by 06:17 (2,229 s). With the two audits side by side a whole run now
takes about 3.5 hours after the build, within the six that a run has here. Neither the SDC, the
port list nor the design was changed for the audit, and patience stays 6.

Ten worst endpoints
-------------------

From ``make worst-paths`` on the run's timing folders. The shift mode's setup list starts with
``rst_n``, whose wire to the synchronizer is bounded to 1 ns, and then holds the functional
paths at the 100 MHz period.

::

    func FF setup: worst 180.5 ps
         180.5 ps  ahb_hready -> u_ahb.hrdata_q[21]$_DFFE_PP_/D  (setup)
         181.4 ps  ahb_hready -> u_ahb.hrdata_q[20]$_DFFE_PP_/D  (setup)
         181.4 ps  ahb_hready -> u_ahb.hrdata_q[0]$_DFFE_PP_/D  (setup)
         182.6 ps  ahb_hready -> u_ahb.hrdata_q[27]$_DFFE_PP_/D  (setup)
         182.7 ps  ahb_hready -> u_ahb.hrdata_q[17]$_DFFE_PP_/D  (setup)
         183.4 ps  ahb_hready -> u_ahb.hrdata_q[7]$_DFFE_PP_/D  (setup)
         183.9 ps  ahb_hready -> u_ahb.hrdata_q[4]$_DFFE_PP_/D  (setup)
         184.3 ps  ahb_hready -> u_ahb.hrdata_q[15]$_DFFE_PP_/D  (setup)
         184.8 ps  ahb_hready -> u_ahb.hrdata_q[1]$_DFFE_PP_/D  (setup)
         185.5 ps  ahb_hready -> u_ahb.hrdata_q[18]$_DFFE_PP_/D  (setup)
    func FF hold: worst 10.4 ps
          10.4 ps  g_bank[0].u_bank.write_data_q[206]$_DFF_P_/QN -> g_bank[0].u_bank.u_data.u_macro/wd_in[206]  (hold)
          11.6 ps  u_ingress.out_data_q[1][121]$_DFF_P_/QN -> u_ingress.slot_q[5][121]$_DFFE_PP_/SI  (hold)
          11.8 ps  u_sched.credit_limit_q[1][0]$_DFFE_PP_/QN -> g_bank[6].u_bank.read_data_q[85]$_DFF_P_/SI  (hold)
          12.4 ps  u_ingress.out_data_q[0][129]$_DFF_P_/QN -> u_ingress.slot_q[4][117]$_DFFE_PP_/SI  (hold)
          12.6 ps  g_bank[0].u_bank.write_data_q[176]$_DFF_P_/QN -> g_bank[0].u_bank.u_data.u_macro/wd_in[176]  (hold)
          12.7 ps  u_ingress.out_meta_q[1][14]$_DFF_P_/QN -> u_ingress.slot_q[4][274]$_DFFE_PP_/SI  (hold)
          12.7 ps  u_ingress.out_data_q[1][129]$_DFF_P_/QN -> u_ingress.out_data_q[1][117]$_DFF_P_/SI  (hold)
          13.0 ps  u_ingress.port_raw_valid_q[0]$_DFF_P_/QN -> u_ingress.port_raw_valid_q[1]$_DFF_P_/SI  (hold)
          13.0 ps  u_ingress.out_data_q[1][109]$_DFF_P_/QN -> u_write_xbar.lane_data_q[1][109]$_DFF_P_/SI  (hold)
          13.1 ps  u_order.g_stream[12].state_q[60]$_SDFFE_PP0P_/QN -> u_order.g_stream[12].state_q[42]$_SDFF_PP0_/SI  (hold)
    func SS setup: worst 29.4 ps
          29.4 ps  ahb_hready -> u_ahb.hrdata_q[20]$_DFFE_PP_/D  (setup)
          29.8 ps  ahb_hready -> u_ahb.hrdata_q[21]$_DFFE_PP_/D  (setup)
          29.9 ps  ahb_hready -> u_ahb.hrdata_q[17]$_DFFE_PP_/D  (setup)
          30.1 ps  ahb_hready -> u_ahb.hrdata_q[18]$_DFFE_PP_/D  (setup)
          30.4 ps  ahb_hready -> u_ahb.hrdata_q[19]$_DFFE_PP_/D  (setup)
          30.6 ps  ahb_hready -> u_ahb.hrdata_q[13]$_DFFE_PP_/D  (setup)
          30.6 ps  ahb_hready -> u_ahb.hrdata_q[27]$_DFFE_PP_/D  (setup)
          31.0 ps  ahb_hready -> u_ahb.hrdata_q[15]$_DFFE_PP_/D  (setup)
          31.9 ps  ahb_hready -> u_ahb.hrdata_q[4]$_DFFE_PP_/D  (setup)
          32.0 ps  ahb_hready -> u_ahb.hrdata_q[11]$_DFFE_PP_/D  (setup)
    func SS hold: worst 21.1 ps
          21.1 ps  u_ingress.count_q[0]$_SDFF_PP0_/QN -> u_order.g_stream[37].state_q[56]$_SDFFE_PP0P_/SI  (hold)
          32.7 ps  u_ingress.out_data_q[1][109]$_DFF_P_/QN -> u_write_xbar.lane_data_q[1][109]$_DFF_P_/SI  (hold)
          32.8 ps  ahb_hwdata[6] -> u_ahb.park_q[6]$_SDFFE_PP0P_/D  (hold)
          33.6 ps  u_ingress.out_bank_q[1][0]$_DFF_P_/QN -> g_bank[0].u_bank.read_meta_q[11]$_DFF_P_/SI  (hold)
          34.0 ps  u_ahb.hrdata_q[12]$_DFFE_PP_/QN -> u_order.ring_address_q[0][2]$_DFF_P_/SI  (hold)
          34.3 ps  u_ingress.out_meta_q[1][14]$_DFF_P_/QN -> u_ingress.slot_q[4][274]$_DFFE_PP_/SI  (hold)
          34.8 ps  u_ingress.out_bucket_q[0][3]$_DFF_P_/QN -> u_order.g_stream[37].state_q[57]$_SDFFE_PP0P_/SI  (hold)
          35.6 ps  u_order.entry_event[9]$_DFF_P_/QN -> u_sched.g_table[1].stream_q[22][3]$_DFFE_PP_/SI  (hold)
          35.6 ps  u_ingress.out_data_q[0][0]$_DFF_P_/QN -> u_ingress.slot_q[0][18]$_DFFE_PP_/SI  (hold)
          35.7 ps  u_sched.g_table[2].last_q[1]$_SDFFE_PP1P_/QN -> u_sched.g_table[2].state_q[12][2]$_SDFFE_PP0P_/SI  (hold)
    func TT setup: worst 131.6 ps
         131.6 ps  ahb_hready -> u_ahb.hrdata_q[21]$_DFFE_PP_/D  (setup)
         132.4 ps  ahb_hready -> u_ahb.hrdata_q[0]$_DFFE_PP_/D  (setup)
         132.6 ps  ahb_hready -> u_ahb.hrdata_q[20]$_DFFE_PP_/D  (setup)
         133.3 ps  ahb_hready -> u_ahb.hrdata_q[17]$_DFFE_PP_/D  (setup)
         133.8 ps  ahb_hready -> u_ahb.hrdata_q[18]$_DFFE_PP_/D  (setup)
         134.0 ps  ahb_hready -> u_ahb.hrdata_q[27]$_DFFE_PP_/D  (setup)
         134.3 ps  ahb_hready -> u_ahb.hrdata_q[7]$_DFFE_PP_/D  (setup)
         134.6 ps  ahb_hready -> u_ahb.hrdata_q[15]$_DFFE_PP_/D  (setup)
         134.9 ps  ahb_hready -> u_ahb.hrdata_q[11]$_DFFE_PP_/D  (setup)
         135.1 ps  ahb_hready -> u_ahb.hrdata_q[4]$_DFFE_PP_/D  (setup)
    func TT hold: worst 19.6 ps
          19.6 ps  u_ingress.count_q[0]$_SDFF_PP0_/QN -> u_order.g_stream[37].state_q[56]$_SDFFE_PP0P_/SI  (hold)
          21.2 ps  u_ingress.out_data_q[1][109]$_DFF_P_/QN -> u_write_xbar.lane_data_q[1][109]$_DFF_P_/SI  (hold)
          21.4 ps  u_ingress.out_meta_q[1][14]$_DFF_P_/QN -> u_ingress.slot_q[4][274]$_DFFE_PP_/SI  (hold)
          21.6 ps  u_ahb.hrdata_q[14]$_DFFE_PP_/QN -> u_ahb.hrdata_q[15]$_DFFE_PP_/SI  (hold)
          22.0 ps  u_ahb.hrdata_q[12]$_DFFE_PP_/QN -> u_order.ring_address_q[0][2]$_DFF_P_/SI  (hold)
          23.0 ps  u_ingress.port_raw_valid_q[0]$_DFF_P_/QN -> u_ingress.port_raw_valid_q[1]$_DFF_P_/SI  (hold)
          23.0 ps  u_order.entry_event[9]$_DFF_P_/QN -> u_sched.g_table[1].stream_q[22][3]$_DFFE_PP_/SI  (hold)
          23.1 ps  u_sched.credit_limit_q[1][0]$_DFFE_PP_/QN -> g_bank[6].u_bank.read_data_q[85]$_DFF_P_/SI  (hold)
          23.2 ps  u_ahb.hrdata_q[16]$_DFFE_PP_/QN -> u_ahb.hrdata_q[17]$_DFFE_PP_/SI  (hold)
          23.3 ps  u_ingress.out_data_q[0][0]$_DFF_P_/QN -> u_ingress.slot_q[0][18]$_DFFE_PP_/SI  (hold)
    shift FF setup: worst 223.8 ps
         223.8 ps  rst_n -> u_reset_sync.stage1$_DFF_P_/D  (setup)
        9180.5 ps  ahb_hready -> u_ahb.hrdata_q[21]$_DFFE_PP_/D  (setup)
        9181.4 ps  ahb_hready -> u_ahb.hrdata_q[20]$_DFFE_PP_/D  (setup)
        9181.4 ps  ahb_hready -> u_ahb.hrdata_q[0]$_DFFE_PP_/D  (setup)
        9182.6 ps  ahb_hready -> u_ahb.hrdata_q[27]$_DFFE_PP_/D  (setup)
        9182.7 ps  ahb_hready -> u_ahb.hrdata_q[17]$_DFFE_PP_/D  (setup)
        9183.4 ps  ahb_hready -> u_ahb.hrdata_q[7]$_DFFE_PP_/D  (setup)
        9183.9 ps  ahb_hready -> u_ahb.hrdata_q[4]$_DFFE_PP_/D  (setup)
        9184.3 ps  ahb_hready -> u_ahb.hrdata_q[15]$_DFFE_PP_/D  (setup)
        9184.8 ps  ahb_hready -> u_ahb.hrdata_q[1]$_DFFE_PP_/D  (setup)
    shift FF hold: worst 10.4 ps
          10.4 ps  g_bank[0].u_bank.write_data_q[206]$_DFF_P_/QN -> g_bank[0].u_bank.u_data.u_macro/wd_in[206]  (hold)
          11.6 ps  u_ingress.out_data_q[1][121]$_DFF_P_/QN -> u_ingress.slot_q[5][121]$_DFFE_PP_/SI  (hold)
          11.8 ps  u_sched.credit_limit_q[1][0]$_DFFE_PP_/QN -> g_bank[6].u_bank.read_data_q[85]$_DFF_P_/SI  (hold)
          12.4 ps  u_ingress.out_data_q[0][129]$_DFF_P_/QN -> u_ingress.slot_q[4][117]$_DFFE_PP_/SI  (hold)
          12.6 ps  g_bank[0].u_bank.write_data_q[176]$_DFF_P_/QN -> g_bank[0].u_bank.u_data.u_macro/wd_in[176]  (hold)
          12.7 ps  u_ingress.out_meta_q[1][14]$_DFF_P_/QN -> u_ingress.slot_q[4][274]$_DFFE_PP_/SI  (hold)
          12.7 ps  u_ingress.out_data_q[1][129]$_DFF_P_/QN -> u_ingress.out_data_q[1][117]$_DFF_P_/SI  (hold)
          13.0 ps  u_ingress.port_raw_valid_q[0]$_DFF_P_/QN -> u_ingress.port_raw_valid_q[1]$_DFF_P_/SI  (hold)
          13.0 ps  u_ingress.out_data_q[1][109]$_DFF_P_/QN -> u_write_xbar.lane_data_q[1][109]$_DFF_P_/SI  (hold)
          13.1 ps  u_order.g_stream[12].state_q[60]$_SDFFE_PP0P_/QN -> u_order.g_stream[12].state_q[42]$_SDFF_PP0_/SI  (hold)
    shift SS setup: worst 58.6 ps
          58.6 ps  rst_n -> u_reset_sync.stage1$_DFF_P_/D  (setup)
        9029.4 ps  ahb_hready -> u_ahb.hrdata_q[20]$_DFFE_PP_/D  (setup)
        9029.8 ps  ahb_hready -> u_ahb.hrdata_q[21]$_DFFE_PP_/D  (setup)
        9029.9 ps  ahb_hready -> u_ahb.hrdata_q[17]$_DFFE_PP_/D  (setup)
        9030.1 ps  ahb_hready -> u_ahb.hrdata_q[18]$_DFFE_PP_/D  (setup)
        9030.4 ps  ahb_hready -> u_ahb.hrdata_q[19]$_DFFE_PP_/D  (setup)
        9030.6 ps  ahb_hready -> u_ahb.hrdata_q[13]$_DFFE_PP_/D  (setup)
        9030.6 ps  ahb_hready -> u_ahb.hrdata_q[27]$_DFFE_PP_/D  (setup)
        9031.0 ps  ahb_hready -> u_ahb.hrdata_q[15]$_DFFE_PP_/D  (setup)
        9031.9 ps  ahb_hready -> u_ahb.hrdata_q[4]$_DFFE_PP_/D  (setup)
    shift SS hold: worst 21.1 ps
          21.1 ps  u_ingress.count_q[0]$_SDFF_PP0_/QN -> u_order.g_stream[37].state_q[56]$_SDFFE_PP0P_/SI  (hold)
          32.7 ps  u_ingress.out_data_q[1][109]$_DFF_P_/QN -> u_write_xbar.lane_data_q[1][109]$_DFF_P_/SI  (hold)
          32.8 ps  ahb_hwdata[6] -> u_ahb.park_q[6]$_SDFFE_PP0P_/D  (hold)
          33.6 ps  u_ingress.out_bank_q[1][0]$_DFF_P_/QN -> g_bank[0].u_bank.read_meta_q[11]$_DFF_P_/SI  (hold)
          34.0 ps  u_ahb.hrdata_q[12]$_DFFE_PP_/QN -> u_order.ring_address_q[0][2]$_DFF_P_/SI  (hold)
          34.3 ps  u_ingress.out_meta_q[1][14]$_DFF_P_/QN -> u_ingress.slot_q[4][274]$_DFFE_PP_/SI  (hold)
          34.8 ps  u_ingress.out_bucket_q[0][3]$_DFF_P_/QN -> u_order.g_stream[37].state_q[57]$_SDFFE_PP0P_/SI  (hold)
          35.6 ps  u_order.entry_event[9]$_DFF_P_/QN -> u_sched.g_table[1].stream_q[22][3]$_DFFE_PP_/SI  (hold)
          35.6 ps  u_ingress.out_data_q[0][0]$_DFF_P_/QN -> u_ingress.slot_q[0][18]$_DFFE_PP_/SI  (hold)
          35.7 ps  u_sched.g_table[2].last_q[1]$_SDFFE_PP1P_/QN -> u_sched.g_table[2].state_q[12][2]$_SDFFE_PP0P_/SI  (hold)
    shift TT setup: worst 166.6 ps
         166.6 ps  rst_n -> u_reset_sync.stage1$_DFF_P_/D  (setup)
        9131.6 ps  ahb_hready -> u_ahb.hrdata_q[21]$_DFFE_PP_/D  (setup)
        9132.4 ps  ahb_hready -> u_ahb.hrdata_q[0]$_DFFE_PP_/D  (setup)
        9132.6 ps  ahb_hready -> u_ahb.hrdata_q[20]$_DFFE_PP_/D  (setup)
        9133.3 ps  ahb_hready -> u_ahb.hrdata_q[17]$_DFFE_PP_/D  (setup)
        9133.8 ps  ahb_hready -> u_ahb.hrdata_q[18]$_DFFE_PP_/D  (setup)
        9134.0 ps  ahb_hready -> u_ahb.hrdata_q[27]$_DFFE_PP_/D  (setup)
        9134.3 ps  ahb_hready -> u_ahb.hrdata_q[7]$_DFFE_PP_/D  (setup)
        9134.6 ps  ahb_hready -> u_ahb.hrdata_q[15]$_DFFE_PP_/D  (setup)
        9134.9 ps  ahb_hready -> u_ahb.hrdata_q[11]$_DFFE_PP_/D  (setup)
    shift TT hold: worst 19.6 ps
          19.6 ps  u_ingress.count_q[0]$_SDFF_PP0_/QN -> u_order.g_stream[37].state_q[56]$_SDFFE_PP0P_/SI  (hold)
          21.2 ps  u_ingress.out_data_q[1][109]$_DFF_P_/QN -> u_write_xbar.lane_data_q[1][109]$_DFF_P_/SI  (hold)
          21.4 ps  u_ingress.out_meta_q[1][14]$_DFF_P_/QN -> u_ingress.slot_q[4][274]$_DFFE_PP_/SI  (hold)
          21.6 ps  u_ahb.hrdata_q[14]$_DFFE_PP_/QN -> u_ahb.hrdata_q[15]$_DFFE_PP_/SI  (hold)
          22.0 ps  u_ahb.hrdata_q[12]$_DFFE_PP_/QN -> u_order.ring_address_q[0][2]$_DFF_P_/SI  (hold)
          23.0 ps  u_ingress.port_raw_valid_q[0]$_DFF_P_/QN -> u_ingress.port_raw_valid_q[1]$_DFF_P_/SI  (hold)
          23.0 ps  u_order.entry_event[9]$_DFF_P_/QN -> u_sched.g_table[1].stream_q[22][3]$_DFFE_PP_/SI  (hold)
          23.1 ps  u_sched.credit_limit_q[1][0]$_DFFE_PP_/QN -> g_bank[6].u_bank.read_data_q[85]$_DFF_P_/SI  (hold)
          23.2 ps  u_ahb.hrdata_q[16]$_DFFE_PP_/QN -> u_ahb.hrdata_q[17]$_DFFE_PP_/SI  (hold)
          23.3 ps  u_ingress.out_data_q[0][0]$_DFF_P_/QN -> u_ingress.slot_q[0][18]$_DFFE_PP_/SI  (hold)

The worst setup path at SS is still the AHB read data load from ``ahb_hready`` against the
550 ps north budget, now +29.4 ps against +20.5 ps in r06, since the AHB registers no longer
arrive late. The worst hold at FF is a write data bit of bank 0 into its SRAM, +10.4 ps. No
change was made for either.

Traced after the run
--------------------

Two differences from run r06 that the sections above left open were traced on the run's own
files.

Macro power. The power check's table of instance powers (``power/instances.tsv`` of the run)
sums to 129.7 mW, and its 18 macros to 73.6 mW: 44.4 mW in the eight ``fakeregfile_64x64``
(5.5 to 5.6 mW each, nearly all of it internal power), 23.6 mW in the eight
``fakeram7_64x256`` and 5.6 mW in the two ``fakeram7_256x32``. The run's figures are 182.7 mW
and 126.6 mW, 53.0 mW more in both. That is the specification's full-activity SRAM power,
8 x 4.0 + 8 x 2.0 + 2 x 2.5 mW, which the limits give under ``[power] macro_mw`` for the IR-drop
estimate and which the command adds to each instance of the macro ('signoff help layout',
section power). Run r04's figures, 129.7 and 73.6 mW, equal the table's sums without that
addition (the limits held the same table then; the command's version in r04 was not recorded).
The design's power did not change: the power and IR figures count each macro's Liberty power
and its stated full-activity power, and are upper estimates.

SLVT share. Our SLVT count on the DEF of each stage, for r06 (release 1.1) and this run::

    stage            r06 SLVT / cells    r08 SLVT / cells
    9_place          17,687 / 162,791    17,687 / 162,791
    10_cts           20,032 / 171,197    19,195 / 170,944
    11_global_route  24,155 / 175,687    23,071 / 175,001
    13_eco           24,155 / 175,687    23,072 / 175,041

The two part at the clock tree, the only stage that changed (run r07). After r07's tree the
flow's log read setup WNS -48.0 ps and TNS -1,858.5 ps before repair, against -65.6 ps and
-3,899.3 ps in r06, with 171 failing endpoints against 261, so the repairs after the tree and
at global route swapped fewer cells to SLVT (13.18% against 13.75%).
