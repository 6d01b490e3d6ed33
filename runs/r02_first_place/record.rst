r02: first placement on the designed floorplan
==============================================

The netlist of r01 was placed on the designed floorplan: four bank columns 58 um apart with a
12 um logic strip in each bank, the ring macros at the east ends of both rows, west and east pins
in port order on M4 and M6, north pins on M5 and M7. Scan flops were swapped in after the
floorplan and sixteen chains of 1,640 or 1,641 flops were stitched by location after the first
global placement.

.. image:: placed.png
   :width: 600

================================== ============
Figure                             Value
================================== ============
Die (um)                           330.3 x 207.1
Utilization at the floorplan       53.0%
Utilization after placement        58.6%
Setup WNS after global placement   -241.1 ps
Setup WNS after repair             -4.8 ps
Setup WNS after legalization       -5.8 ps
Setup TNS                          -11.1 ps
Global-route overflow              0
================================== ============

Timing-driven global placement alone left -241 ps, with the scheduler's pick path (table state,
per-bank priority encode, bank choice, pick register) as the worst, because synthesis leaves weak
cells on long chains for the layout to size. The place stage therefore runs repair_design,
repair_timing and detailed placement after global placement. The worst paths after that:

::

    -5.8  u_ingress.next_entry_q[6][1]/QN  ->  u_ingress.next_entry_q[6][0]/D
    -2.9  u_ingress.next_entry_q[3][1]/QN  ->  u_ingress.next_entry_q[3][0]/D
    -2.5  u_ingress.next_entry_q[5][1]/QN  ->  u_ingress.next_entry_q[5][0]/D
     1.5  u_order.host_q[1][0]/QN  ->  u_order.g_stream[53].state_q[109]/D
     2.9  u_order.entry_event[26]/QN  ->  u_sched.free_valid_q[0]/D

The three failing paths are the ingress's next-free-entry priority encode over a bank's 64-bit free
list, about 28 cells deep. The next ones are the GO-counter update behind the 64-way stream decode.
Both are within the 5% that the trial placement allows. Hold and the shift mode were not timed in
this run.
