r04: first whole sign-off run of the routed block
=================================================

RTL of commit 946e33b (the GO counter hold and the four-bit backlog level), layout scripts of
commit 5a7c7db (fixed outline, M6 and M7 grid straps, port buffers), the bench of commit
1d8f455. Layout and sign-off ran in the build folder of the working copy, not in a clean clone.
``make signoff`` started the sign-off command on four cores.

Layout
------

Synthesis gave 138,222 logic cells (frozen RTL: 136,755). The floorplan took the fixed die of
321.246 x 201.420 um at 53.2% utilization. After the clock tree the port registers lay within
19.4 ps of the mean arrival at SS and 13.0 ps at FF. Global routing ended with no overflow and
the router with no violation.

==================================== ==============
Figure (flow, after routing)         r04
==================================== ==============
Setup WNS at SS                      +12.9 ps
Hold WNS at SS / FF                  +29.6 / +4.8 ps
Slew and capacitance misses          0 / 0
Global route overflow                0
Router violations                    0
==================================== ==============

The ECO stage found nothing to repair.

Sign-off
--------

Lines from the run::

    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.9734 % (at most 2), 27.8 mV at g_bank[2].u_bank.u_meta.u_macro (82.156, 186.192)
            fail drop/VSS: 2.9277 % (at most 2), 20.5 mV at g_bank[4].u_bank.u_meta.u_macro (140.152, 186.192)
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught

Also passed: lock, design, structure, grid, crossings, placement, macros, parasitics, corners.
The power check passed because the workload now holds 2.0 on the final netlist; on the build of
the earlier flow the same check had failed with 7,994 sectors in 4,000 cycles. The grid DRC
(481 M6.W.2 and 86 V7.M7.EN.1 markers in r03) and the missing AHB input buffers are gone.

The run was stopped after 2 h 35 min, because the timing audit of the SDC (one single-threaded
session for each of func and shift at SS) had run for 90 minutes and another whole run had to
start. So clocks, sdc, constrained, exceptions, routing and goals were not judged in r04. The
mutant figure is that of the bench before the two new phases of commit ba3c5e4.

IR drop
-------

The worst drop sat at the register file macros of the north row, and the cells beside them
dropped 14 mV. A register file is 8.36 um wide, so the M5 straps of the macro grid at a 5.4 um
pitch crossed its M4 supply pins once or twice, and its 2 mW entered through one or two V4
arrays. The fix puts M5 straps at 1.35 um over every macro and halves the M7 strap pitch to
5.4 um. Our own static estimate with the flow's solver, at a flat activity of 0.15 and the
stated macro powers, on the r04 database:

================================ ============== ============== ==============
Grid                             worst drop     worst macro    worst cell
================================ ============== ============== ==============
r04 grid                         15.1 mV        15.1 mV        8.8 mV
macro M5 at 1.35 um              13.2 mV        7.4 mV         13.2 mV
and M7 at 5.4 um (taken)         11.8 mV        5.8 mV         11.8 mV
================================ ============== ============== ==============

The estimate puts less power in the macros than sign-off does, so its figures are lower than
the check's. With the new grid the worst cell is the SRAM clock buffer ``clkbuf_sram_0`` beside
a macro, which reads worse than any cell of the old grid, and we have not found out why. The new grid's floorplan passed ``make grid-drc`` (0 markers of judged rules).

Ten worst endpoints
-------------------

From ``make worst-paths`` on the run's timing folders (functional mode; the shift mode's worst
setup is +41.6 ps at SS and its hold the same paths as below):

::

    func SS setup: worst 22.5 ps
      22.5 ps  u_sched.g_table[5].state_q[19][2] -> u_sched.g_table[5].backlog_q[2]
      23.2 ps  u_sched.g_table[2].last_q[1] -> u_sched.g_table[2].backlog_q[1]
      23.6 ps  u_sched.g_table[5].state_q[19][2] -> u_sched.g_table[5].backlog_q[1]
      23.9 ps  u_sched.g_table[5].state_q[19][2] -> u_sched.g_table[5].backlog_q[0]
      24.1 ps  u_sched.g_table[6].last_q[2] -> u_sched.g_table[6].backlog_q[2]
      24.9 ps  ahb_haddr[4] -> u_ahb.hrdata_q[30]
      25.2 ps  u_ingress.next_entry_q[3][1] -> u_ingress.next_entry_q[3][0]
      25.2 ps  ahb_hready -> u_ahb.phase_index_q[4]
      26.5 ps  u_order.entry_event[29] -> u_sched.free_valid_q[0]
      26.7 ps  u_sched.g_table[3].state_q[37][2] -> u_sched.g_table[3].backlog_q[2]
    func FF hold: worst 7.4 ps
       7.4 ps  gpu0_req_data[224] -> u_ingress.port_data_q[0][224]
       8.4 ps  gpu0_req_data[242] -> u_ingress.port_data_q[0][242]
       9.5 ps  u_order.release_after_q[12] -> u_order.g_stream[13].state_q[90] (scan input)
      10.3 ps  u_order.release_after_q[36] -> u_order.g_stream[13].state_q[105] (scan input)
      10.5 ps  u_order.release_after_q[2] -> u_order.g_stream[12].state_q[94] (scan input)
      10.8 ps  u_read_xbar.read_lane[226] -> u_egress.g_channel[1].data_q[128] (scan input)
      10.9 ps  u_sched.g_table[0].stream_q[28][1] -> u_egress.g_channel[1].data_q[246] (scan input)
      11.3 ps  u_read_xbar.read_lane[202] -> u_egress.g_channel[1].data_q[196] (scan input)
      11.5 ps  u_order.release_after_q[11] -> u_order.g_stream[13].state_q[103] (scan input)
      11.5 ps  u_read_xbar.read_lane[216] -> u_egress.g_channel[1].data_q[107] (scan input)

Setup at SS is now limited by the backlog level of the scheduler: the four-bit level counts the
64 eligible bits of a bank in one cycle, and that count is the longest path of the block. The
AHB read mux and the ingress entry allocation follow within 3 ps. The cross-die path from the
ingress reservation into the pick register is no longer among the ten worst. Hold at FF is
limited by the west input budget (a zero minimum input delay against registers right behind
the pins) and by scan paths between neighbouring flops; the worst TT and FF setup slack is
above 130 ps. Worst setup at TT is +133.3 ps and hold at TT +16.8 ps.
