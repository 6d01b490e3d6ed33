r13: release 1.4, one whole sign-off run
========================================

Commit c0876e1 in a clean clone. ``make signoff SIGNOFF_RECORD=--record`` built the block from
synthesis to GDS and the hand-off views in 6.5 minutes (18:44 to 18:51) and then ran the whole
sign-off at ten jobs, which ended with its verdict line 2 h 54 min after the command began. Our
own checks on the final netlist and the Liberty comparison followed and passed, and make ended
with status 0 at 21:45. The layout is that of the r12 build, byte for byte (the DEF without its
header). ``layout.png`` is the final layout without its wires, power grid and fill, and
``routed.png`` the same with its wires.

What changed
------------

Since release 1.3 (run r11):

* The scheduler's entry table is new (run r12, review rows I1 to I6). Each entry has one write
  path, a release is matched on the stream alone, the picks come from priority trees, and the
  link tag's stream comes from the metadata word.
* The ECO round gives the input ports 10 ps of hold margin.
* The Liberty views correct the arcs that the model writer leaves out, and ``make signoff`` runs
  the comparison of the views with the routed block after the command.

Sign-off
--------

Lines of the run (``build/signoff/termite_woc``), with the lock line and most notes left out. The
lock check compares the limits with a locked copy that the clean clone did not have beside it,
and was not applicable::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 48 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  placement    4 of 4 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  grid         7 of 7 items passed, 238 s
    PASS  crossings    4 of 4 items passed, 263 s
    PASS  coverage     3 of 3 items passed, 361 s
    PASS  bench        15 of 15 items passed, 363 s
    PASS  lvs          7 of 7 items passed, 547 s
    PASS  power        3 of 3 items passed, 921 s
    PASS  macros       15 of 15 items passed, 985 s
    PASS  gatesim      24 of 24 items passed, 1049 s
    PASS  parasitics   3 of 3 items passed, 1093 s
    PASS  electrical   13 of 13 items passed, 1094 s
    PASS  slack        36 of 36 items passed, 1098 s
    PASS  corners      11 of 11 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 1226 s
    PASS  rtl          7 of 7 items passed, 1464 s
            note: not a full proof: 107 of 77113 compare points rest on 20000 random cycles (u_ingress.next_entry_q[5][1], u_sched.g_table[0].backlog_q[0], u_sched.g_table[0].backlog_q[1] and 104 more)
    PASS  drc          3 of 3 items passed, 1555 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 1782 s
    PASS  mutants      2 of 2 items passed, 1855 s
    PASS  exceptions   3 of 3 items passed, 10414 s
    PASS  constrained  19 of 19 items passed, 10415 s
    PASS  clocks       10 of 10 items passed, 10415 s
    PASS  sdc          22 of 22 items passed, 10416 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        7 of 8 items passed, 0 s
            fail synth_cells: 1.2149e+05 (at most 1.11e+05) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN termite_woc (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The only open item is the cell goal, listed in ``signoff/pending``. The power goal passes. A
second draw of the DRC windows (``signoff run --only drc --seed 1``, in a folder of its own)
passed too. Own checks after the command::

    scan-flush: PASS 16 chains, 24347 flops flushed
    four-state: PASS rtl: no control output is unknown after the reset
    four-state: PASS synth: no control output is unknown after the reset
    slvt-share: PASS 11.74% against 35%
    latency: PASS 4 starts of test=latency on the final netlist
    latency_table: PASS 8 banks in each of 4 logs, written to build/views/latency.rst
    liberty_compare: PASS 24 arcs within 2 ps of the routed block (0 through an SRAM)

The last line is printed once for each corner, slow and fast.

Figures
-------

===================================== ================ ================
Figure                                r11 (1.3)        r13 (1.4)
===================================== ================ ================
synth_cells                           135,404          121,487
Logic cells (size check)              134,925          121,011
Registers                             24,327           24,348
Setup slack, SS / TT / FF (func)      +28.5 ps / n/a   +39.2 / +144.2 /
                                                       +197.5 ps
Hold slack, SS / TT / FF              +5.4 / +7.0 /    +24.8 / +18.4 /
                                      +2.9 ps          +6.9 ps
Worst input port hold at FF           +2.9 ps          +10.9 ps
Mean clock arrival, SS / TT / FF      353.8 / 264.4 /  335.0 / 246.8 /
                                      214.8 ps         197.9 ps
Port registers from the mean,         22.8 / 16.1 /    8.5 / 10.3 /
SS / TT / FF                          11.6 ps          10.9 ps
Clock skew, slew                      36.6, 30.3 ps    30.0, 30.0 ps
power_mw (TT, test=workload)          129.37 mW        127.46 mW
Standard cells, of which clock        51.7, 12.5 mW    49.9, 11.3 mW
Static IR drop, VDD / VSS             0.85% / 0.68%    0.89% / 0.61%
Cell area                             21,843 um2       20,034 um2
Wire length                           n/a              1,758,794 um
Sign-off database (final.odb)         259.0 MB         230.5 MB
Liberty arcs over 2 ps                1 of 24          0 of 24
Mutants, general / control            26/30, 19/20     26/30, 19/20
===================================== ================ ================

Ten worst endpoints
-------------------

From ``make worst-paths`` on the run's timing folder. Setup at SS in functional mode::

    39.2 ps  ahb_hready -> u_ahb.hrdata_q[4]$_DFFE_PP_/D  (setup)
    42.0 ps  ahb_hready -> u_ahb.hrdata_q[8]$_DFFE_PP_/D  (setup)
    44.4 ps  ahb_hready -> u_ahb.hrdata_q[9]$_DFFE_PP_/D  (setup)
    47.2 ps  ahb_hready -> u_ahb.hrdata_q[2]$_DFFE_PP_/D  (setup)
    47.5 ps  ahb_hready -> u_ahb.hrdata_q[14]$_DFFE_PP_/D  (setup)
    47.5 ps  ahb_hready -> u_ahb.hrdata_q[29]$_DFFE_PP_/D  (setup)
    49.7 ps  ahb_hready -> u_ahb.hrdata_q[21]$_DFFE_PP_/D  (setup)
    49.9 ps  ahb_hready -> u_ahb.hrdata_q[1]$_DFFE_PP_/D  (setup)
    50.2 ps  u_order.host_q[0][7]$_DFF_P_/QN -> u_order.g_stream[2].state_q[98]$_SDFF_PP0_/D  (setup)
    50.4 ps  ahb_hready -> u_ahb.hrdata_q[3]$_DFFE_PP_/D  (setup)

Hold at FF in functional mode::

     6.9 ps  g_bank[7].u_bank.write_data_q[95]$_DFF_P_/QN -> g_bank[7].u_bank.u_data.u_macro/wd_in[95]  (hold)
     9.4 ps  u_order.g_stream[32].state_q[17]$_SDFF_PP0_/QN -> u_order.g_stream[28].state_q[12]$_SDFF_PP0_/SI  (hold)
     9.6 ps  u_ingress.slot_q[4][34]$_DFFE_PP_/QN -> u_ingress.slot_q[2][1]$_DFFE_PP_/SI  (hold)
     9.9 ps  u_order.g_stream[32].state_q[14]$_SDFF_PP0_/QN -> u_order.g_stream[24].state_q[29]$_SDFF_PP0_/SI  (hold)
    10.0 ps  u_ingress.slot_q[4][39]$_DFFE_PP_/QN -> u_ingress.slot_q[3][1]$_DFFE_PP_/SI  (hold)
    10.3 ps  u_ingress.slot_q[5][34]$_DFFE_PP_/QN -> u_ingress.slot_q[5][4]$_DFFE_PP_/SI  (hold)
    10.4 ps  u_ingress.slot_q[3][34]$_DFFE_PP_/QN -> u_ingress.slot_q[5][2]$_DFFE_PP_/SI  (hold)
    10.6 ps  u_ingress.slot_q[2][39]$_DFFE_PP_/QN -> u_ingress.slot_q[2][4]$_DFFE_PP_/SI  (hold)
    10.6 ps  u_ingress.out_data_q[0][79]$_DFF_P_/QN -> g_bank[0].u_bank.read_data_q[189]$_DFF_P_/SI  (hold)
    10.8 ps  u_sched.g_table[0].slot_q[28][1]$_DFFE_PP_/QN -> u_sched.g_table[0].state_q[31][2]$_SDFFE_PP0P_/SI  (hold)

Hold at FF in r11 was +2.9 ps at ``gpu0_req_data[0]``. The cause was the port register's late
clock at that corner: the reference register of the port budgets arrived at 197.6 ps with the
early derate, and the port register at 235.9 ps with the late one, after the clock gates had
made the tree 25.7 ps deeper at FF (mean 189.1 to 214.8 ps). Detailed routing then took a few ps
off the 10 ps that hold repair had left at global route. The ECO round now times the inputs with
their earliest arrival 10 ps earlier and mends what misses (two cells resized on the r11 layout,
none added), so the worst input now holds +10.9 ps (``gpu0_req_data[25]``).

Not run
-------

``--release`` was not run, since the cell goal is open. Sign-off's two-state simulator was not
run from empty on this RTL; ``make throughput-seeds`` in the four-state simulator gives the same
49 lost picks from empty over seeds 1 to 20 as on releases 1.2 and 1.3 (worst 1.9988). The
hand-off views are built by ``make views`` and not committed, so the command's ``rebuilt`` check
has nothing to compare.
