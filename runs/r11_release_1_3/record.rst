r11: release 1.3, one whole sign-off run
========================================

Commit 740e4ee in a clean clone. ``make signoff SIGNOFF_RECORD=--record`` built the block from
synthesis to GDS and the hand-off views in 7 minutes (13:22 to 13:29) and then ran the whole
sign-off at ten jobs, which ended with its verdict line at 16:41, 3 h 12 min after the command
began. The layout is that of trial L8x of run r10, byte for byte (the DEF without its header).
``routed.png`` is the final layout.

What changed
------------

Three changes since release 1.2 (run r08), chosen on the trials of run r10:

* Synthesis infers clock gates for enable sets of at least eight register bits (1,307 gates),
  and the scan swap wires their test enable to ``scan_en``.
* Every macro clock passes a clock gate enabled by the macro's own enable (RTL, review rows H1
  and H2), placed beside the macro as ICGx4.
* Synthesis may use the thin inverting cells, with a reason for each cell it leaves out.

Sign-off
--------

Lines of the run (``build/signoff/termite_woc``), with the lock line and some notes left out. The lock check
compares the limits with a locked copy that the clean clone did not have beside it, and was not
applicable::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  placement    4 of 4 items passed, 93 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  bench        15 of 15 items passed, 243 s
    PASS  grid         7 of 7 items passed, 284 s
    PASS  crossings    4 of 4 items passed, 284 s
    PASS  coverage     3 of 3 items passed, 285 s
    PASS  equiv        6 of 6 items passed, 286 s
            note: compared only with scan_en = 0
    PASS  gatesim      24 of 24 items passed, 924 s
    PASS  parasitics   3 of 3 items passed, 1297 s
    PASS  electrical   13 of 13 items passed, 1297 s
    PASS  slack        36 of 36 items passed, 1301 s
            note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 1304 s
    PASS  macros       15 of 15 items passed, 1317 s
    PASS  lvs          7 of 7 items passed, 1437 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  power        3 of 3 items passed, 1458 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_64x256, fakeregfile_64x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  rtl          7 of 7 items passed, 1545 s
            note: compared only with scan_en = 0
            note: not a full proof: 72 of 77050 compare points rest on 20000 random cycles (u_ingress.free_q[5][0], u_ingress.free_q[5][10], u_sched.free_valid_q[0] and 69 more)
    PASS  drc          3 of 3 items passed, 1555 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
            note: 112249 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1768 s
            note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 4 (all): rtl/woc_rf_64x64.sv:32: g_bank[1].u_bank.u_meta.u_read_gate.enable stuck at 1 at pin ren_in of g_bank[1].u_bank.u_meta.u_macro
            note: survivor 15 (all): rtl/woc_sched.sv:241: the value after 'end else if (arrive[1][entry]) begin' stuck at 0, in the logic of u_sched.g_table[1].source_publish
            note: survivor 22 (all): bit 2 of a constant inverted in 'memwr_v2', in the logic of u_ingress.next_entry_q (Yosys's $memwr_v2, pin DATA, bit 2 of 6)
            note: survivor 23 (all): rtl/woc_sched.sv:389: u_sched.g_table[4].waiting_count[6] stuck at 0 in 'waiting_count >= COUNT_W'(cfg.park_threshold)', in the logic of u_sched.g_table[4].parked_q (Yosys's $ge, pin A, bit 6 of 7)
            note: survivor 101 (control): rtl/woc_ingress.sv:309: 'allocate || !next_valid_q[bank]' stuck at 1 in '(allocate || !next_valid_q[bank]) && released', in the logic of u_ingress.next_entry_q
    PASS  ir           2 of 2 items passed, 1792 s
            note: static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 15 pin shapes on M9
    PASS  routing      6 of 6 items passed, 2322 s
    PASS  exceptions   3 of 3 items passed, 11476 s
    PASS  constrained  19 of 19 items passed, 11476 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  clocks       10 of 10 items passed, 11476 s
    PASS  sdc          22 of 22 items passed, 11477 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        6 of 8 items passed, 0 s
            fail synth_cells: 1.354e+05 (at most 1.11e+05) [open: the row of signoff/pending]
            fail power_mw: 129.37 (at most 128.2) [open: the row of signoff/pending]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_in_sectors_per_cycle=2 bench_out_sectors_per_cycle=2 bench_edge_latency_max_cycles=9 bench_bank_latency_spread_cycles=0 synth_cells=1.354e+05 die_area_um2=64705 core_area_um2=63581 cell_area_um2=21843 wire_length_um=1.9703e+06 power_mw=129.37 period_ns=1 setup_slack_ns=0.028499 hold_slack_ns=0.002906 timed_endpoints=1.0705e+05 exceptions=4 excepted_endpoints=4 max_delays_ns=1
    SIGNOFF OPEN termite_woc (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures from ``report.json``, with release 1.2 beside them:

================================== ============================ ======================================
Figure                             r08                          r11
================================== ============================ ======================================
Setup slack, func, SS / TT / FF    +29.4 / +131.6 / +180.5 ps   +28.5 / +134.4 / +189.2 ps
Hold slack, func, SS / TT / FF     +21.1 / +19.6 / +10.4 ps     +5.4 / +7.0 / +2.9 ps
Setup slack, shift, SS             +58.6 ps                     +35.7 ps
Clock: mean register arrival,      322.4 / 236.6 / 189.1        353.8 / 264.4 / 214.8
SS / TT / FF (ps)
Clock: port registers from the     15.2 / 10.4 / 7.6 ps         22.8 / 16.1 / 11.6 ps, 0 of
mean, SS / TT / FF (bar 50,                                     1,402 over (worst
plan 30)                                                        ``u_write_xbar.lane_meta_q[1][63]``)
Clock: skew, slew at TT            28.7 ps, 27.3 ps             36.6 ps, 30.3 ps
Timed endpoints, exceptions        104,392, 4                   107,054, 4
Static IR drop, VDD / VSS          1.83% / 1.31%                0.85% / 0.68%
Power of test=workload at TT       182.7 mW                     129.4 mW
Macros (with the limits'           126.6 mW                     77.7 mW
53.0 mW)
Clock network                      10.8 mW                      12.5 mW
Registers                          24.0 mW                      20.6 mW
Logic                              21.3 mW                      18.7 mW
Synthesized cells                  138,786                      135,404 (goal 111,000, open)
(``synth_cells``)
Logic cells (size), registers      138,204, 24,327              134,925, 24,327
Placed standard cells              175,041                      177,900
Cell area                          23,289 um2                   21,843 um2
Routing                            0 violations on 179,869      0 violations, opens and
                                   nets, 2,070,407 um           shorts on 182,902 nets,
                                                                1,970,310 um, M2 to M7
DRC stock markers (not judged)     106,332 in 12 rules          112,249 in 13 rules
                                                                (139 windows)
Equivalence (rtl) on random        96 of 77,024 points          72 of 77,050 points
cycles
Mutants, general / control         25 of 30 / 19 of 20          26 of 30 / 19 of 20
SLVT share (own check)             13.18%                       13.40% of 177,900
Sign-off database                  264.3 MB                     259.0 MB
================================== ============================ ======================================

The power groups come from ``census.py`` of the r09 record on the run's instance table. The
macros' Liberty power fell from 73.6 to 24.7 mW. The eight register files take 11.8 mW in
place of 44.4 mW, the data SRAMs and the ring SRAMs the rest. The standard cells fell from 56.1
to 51.7 mW: registers 24.0 to 20.6 mW, logic 21.3 to 18.7 mW, while the clock network rose from
10.8 to 12.5 mW with the 1,375 clock gates.

Both goals fail and are listed in ``signoff/pending``. ``synth_cells`` is 135,404 against
111,000, and ``power_mw`` is 129.4 mW against 128.2 mW, the macro figure of 77.7 mW plus
50.5 mW for the standard cells, which take 51.7 mW.

Our own checks (``make own-checks`` on the final netlist, run by ``make signoff`` after the
command): 16 scan chains of 1,520 and 1,521 flops flushed (24,326 scan flops, the synchronizer's
first stage plain), no control output unknown after reset on the RTL and the synthesized netlist,
SLVT at 13.40% of the 177,900 standard cells of the final DEF (limit 35%), and edge latency 9
cycles with bank spread 0 in four starts of test=latency on the final netlist.

``make views-compare`` on the run's hand-off views failed at SS on one of 24 arcs. The rising
setup arc of ``gpu0_req_valid`` in the slow model is -53.03 ps against the routed block's own
-50.41 ps, 2.62 ps more optimistic than the tolerance of 2 ps allows, and the same arc is 1.92
ps apart at FF. Every other arc lies within 0.97 ps. In release 1.2 the models were within
0.79 ps. The cause is not known, and the miss is listed in ``doc/release.rst``.

Ten worst endpoints
-------------------

From ``make worst-paths`` on the run's timing folders. Hold at FF is the thinnest margin, at a
west port input, where release 1.2 had +10.4 ps at a bank's SRAM data pin.

::

    func FF setup: worst 189.2 ps
         189.2 ps  ahb_hready -> u_ahb.hrdata_q[3]$_DFFE_PP_/D  (setup)
         195.0 ps  ahb_hready -> u_ahb.hrdata_q[31]$_DFFE_PP_/D  (setup)
         195.3 ps  ahb_hready -> u_ahb.hrdata_q[27]$_DFFE_PP_/D  (setup)
         195.3 ps  ahb_hready -> u_ahb.hrdata_q[5]$_DFFE_PP_/D  (setup)
         196.3 ps  ahb_hready -> u_ahb.hrdata_q[9]$_DFFE_PP_/D  (setup)
         196.4 ps  ahb_hready -> u_ahb.hrdata_q[17]$_DFFE_PP_/D  (setup)
         197.3 ps  ahb_hready -> u_ahb.hrdata_q[23]$_DFFE_PP_/D  (setup)
         198.3 ps  ahb_hready -> u_ahb.hrdata_q[4]$_DFFE_PP_/D  (setup)
         198.9 ps  ahb_hready -> u_ahb.hrdata_q[0]$_DFFE_PP_/D  (setup)
         198.9 ps  ahb_hready -> u_ahb.hrdata_q[26]$_DFFE_PP_/D  (setup)
    func FF hold: worst 2.9 ps
           2.9 ps  gpu0_req_data[0] -> u_ingress.port_data_q[0][0]$_DFF_P_/D  (hold)
           4.2 ps  scan_in[11] -> u_sched.g_table[7].stream_q[3][3]$_DFFE_PP_/SI  (hold)
           9.2 ps  u_egress.g_channel[1].data_q[158]$_DFF_P_/QN -> u_egress.g_channel[1].data_q[175]$_DFF_P_/SI  (hold)
           9.7 ps  gpu0_req_stream[4] -> u_ingress.port_stream_q[0][4]$_DFF_P_/D  (hold)
          10.4 ps  u_order.pending_stream_q[0][5]$_DFF_P_/QN -> u_order.release_after_q[18]$_SDFFE_PP0P_/SI  (hold)
          10.5 ps  u_ingress.slot_q[4][306]$_DFFE_PP_/QN -> u_ingress.slot_q[5][303]$_DFFE_PP_/SI  (hold)
          10.5 ps  u_ingress.slot_q[3][291]$_DFFE_PP_/QN -> u_ingress.slot_q[5][305]$_DFFE_PP_/SI  (hold)
          10.9 ps  u_ingress.slot_q[4][304]$_DFFE_PP_/QN -> u_ingress.slot_q[5][304]$_DFFE_PP_/SI  (hold)
          10.9 ps  u_ingress.out_data_q[0][208]$_DFF_P_/QN -> u_write_xbar.lane_data_q[1][239]$_DFF_P_/SI  (hold)
          10.9 ps  g_bank[7].u_bank.read_meta_q[36]$_DFF_P_/QN -> g_bank[6].u_bank.read_data_q[184]$_DFF_P_/SI  (hold)
    func SS setup: worst 28.5 ps
          28.5 ps  ahb_hready -> u_ahb.hrdata_q[9]$_DFFE_PP_/D  (setup)
          29.6 ps  u_order.host_q[0][5]$_DFF_P_/QN -> u_order.g_stream[23].state_q[109]$_SDFF_PP0_/D  (setup)
          29.7 ps  u_order.host_q[0][5]$_DFF_P_/QN -> u_order.g_stream[24].state_q[109]$_SDFF_PP0_/D  (setup)
          29.7 ps  u_order.host_q[1][2]$_DFF_P_/QN -> u_order.g_stream[30].state_q[108]$_SDFF_PP0_/D  (setup)
          30.0 ps  u_order.host_q[1][0]$_DFF_P_/QN -> u_order.g_stream[29].state_q[109]$_SDFF_PP0_/D  (setup)
          30.5 ps  u_order.host_q[0][0]$_DFF_P_/QN -> u_order.g_stream[26].state_q[109]$_SDFF_PP0_/D  (setup)
          31.7 ps  ahb_hready -> u_ahb.hrdata_q[3]$_DFFE_PP_/D  (setup)
          32.3 ps  u_order.host_q[1][0]$_DFF_P_/QN -> u_order.g_stream[29].state_q[99]$_SDFF_PP0_/D  (setup)
          32.6 ps  u_order.host_q[0][5]$_DFF_P_/QN -> u_order.g_stream[23].state_q[108]$_SDFF_PP0_/D  (setup)
          32.9 ps  u_order.host_q[1][0]$_DFF_P_/QN -> u_order.g_stream[24].state_q[98]$_SDFF_PP0_/D  (setup)
    func SS hold: worst 5.4 ps
           5.4 ps  scan_in[11] -> u_sched.g_table[7].stream_q[3][3]$_DFFE_PP_/SI  (hold)
          18.1 ps  u_egress.g_channel[1].tag_q[5]$_DFF_P_/QN -> u_sched.g_table[2].stream_q[39][5]$_DFFE_PP_/SI  (hold)
          19.0 ps  u_egress.g_channel[1].tag_q[7]$_DFF_P_/QN -> u_sched.g_table[2].stream_q[39][4]$_DFFE_PP_/SI  (hold)
          22.4 ps  u_egress.g_channel[1].tag_q[6]$_DFF_P_/QN -> u_sched.g_table[2].stream_q[28][3]$_DFFE_PP_/SI  (hold)
          23.4 ps  u_egress.g_channel[1].tag_q[0]$_DFF_P_/QN -> u_sched.g_table[2].stream_q[29][5]$_DFFE_PP_/SI  (hold)
          23.8 ps  u_egress.g_channel[1].line_q[6]$_DFF_P_/QN -> u_sched.g_table[2].stream_q[29][3]$_DFFE_PP_/SI  (hold)
          25.1 ps  u_egress.g_channel[1].tag_q[2]$_DFF_P_/QN -> u_sched.g_table[2].stream_q[28][1]$_DFFE_PP_/SI  (hold)
          25.6 ps  u_egress.g_channel[0].data_q[113]$_DFF_P_/QN -> u_sched.g_table[7].stream_q[10][4]$_DFFE_PP_/SI  (hold)
          26.3 ps  u_egress.g_channel[0].line_q[19]$_DFF_P_/QN -> u_sched.g_table[5].stream_q[12][4]$_DFFE_PP_/SI  (hold)
          27.1 ps  u_order.pending_stream_q[1][4]$_DFF_P_/QN -> u_order.fence_count_q[2][1]$_DFFE_PP_/SI  (hold)
    shift SS setup: worst 35.7 ps
          35.7 ps  rst_n -> u_reset_sync.stage1$_DFF_P_/D  (setup)
        9028.5 ps  ahb_hready -> u_ahb.hrdata_q[9]$_DFFE_PP_/D  (setup)
        9029.6 ps  u_order.host_q[0][5]$_DFF_P_/QN -> u_order.g_stream[23].state_q[109]$_SDFF_PP0_/D  (setup)
        9029.7 ps  u_order.host_q[0][5]$_DFF_P_/QN -> u_order.g_stream[24].state_q[109]$_SDFF_PP0_/D  (setup)
        9029.7 ps  u_order.host_q[1][2]$_DFF_P_/QN -> u_order.g_stream[30].state_q[108]$_SDFF_PP0_/D  (setup)
        9030.0 ps  u_order.host_q[1][0]$_DFF_P_/QN -> u_order.g_stream[29].state_q[109]$_SDFF_PP0_/D  (setup)
        9030.5 ps  u_order.host_q[0][0]$_DFF_P_/QN -> u_order.g_stream[26].state_q[109]$_SDFF_PP0_/D  (setup)
        9031.7 ps  ahb_hready -> u_ahb.hrdata_q[3]$_DFFE_PP_/D  (setup)
        9032.3 ps  u_order.host_q[1][0]$_DFF_P_/QN -> u_order.g_stream[29].state_q[99]$_SDFF_PP0_/D  (setup)
        9032.6 ps  u_order.host_q[0][5]$_DFF_P_/QN -> u_order.g_stream[23].state_q[108]$_SDFF_PP0_/D  (setup)

Not run
-------

``--release``, since the goals are open. ``make throughput-seeds`` ran on the RTL of release
1.3 after the run and gave the four-state figures of release 1.2 (every seed 2.0000 with the
prefill; from empty 49 lost picks, worst 1.9988).
