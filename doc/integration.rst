=======================
Termite-WOC integration
=======================

Termite-WOC is one flat hard block, placed once behind each x16 host-link port
of the GPU, four in all. The four instances are identical and share no state.
Each one abuts its fabric router on the west edge, faces its link controller
across a channel on the east edge and takes configuration, clock, reset and
scan from the north. The south edge has no pins. This note is for the engineer
who places the four instances, and it covers what the hand-off views do not
say on their own.

Outline and orientation
-----------------------

The block is 321.246 x 201.420 um, with its origin at the lower left corner of
the outline. Its rows are ASAP7 rows of 0.270 um on a 0.054 um site, and the
outline is an even number of rows high (746), so an instance keeps the top's
row pattern whether it is mirrored or not. Place the origin on the top's row
and site grid.

Place each instance in ``N`` or ``FS``. ``FS`` mirrors the block about its
horizontal axis, so the clock, AHB and scan pins then face south and the
order of the west and east pins runs south to north. ``FN`` and ``S`` swap the
west and east edges, which works only if the fabric router and link controller
are swapped as well. The block cannot be turned by 90 degrees, because its
west and east pins are on the horizontal layers M4 and M6 and its north pins
on the vertical layers M5 and M7.

For example, two instances stacked in one column can be placed as ``N`` above
and ``FS`` below, so that both take their AHB, clock and scan from the channel
between them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - edge
     - layers
     - pins
     - order
   * - west
     - M4, M6
     - 648
     - north to south: ``gpu0_*``, ``fence0_*``, ``fence1_*``, ``gpu1_*``
   * - east
     - M4, M6
     - 662
     - north to south: ``link0_*``, ``host0_*``, ``host1_*``, ``link1_*``
   * - north
     - M5, M7
     - 121
     - west to east: ``scan_in``, ``scan_en``, ``rst_n``, the ``ahb_*``
       inputs with ``clk`` at the centre among the ``ahb_hwdata`` bits, the
       ``ahb_*`` outputs, ``scan_out``
   * - south
     -
     - 0
     -

West and east pins are spread evenly from 2 um inside one corner to 2 um
inside the other. That is 197.42 um for 648 pins on the west edge, one pin
every 0.305 um, and because the layers alternate, one pin every 0.61 um on
each layer. North pins are spread over the middle 70% of the edge (224.6 um),
one every 1.86 um. ``clk`` sits at x = 160.428 um.

The ``gpuN`` and ``linkN`` ports follow the order of their port tables in the
Termite-WOC interface document, lowest bit first, and the fence and host groups
are in alphabetical order of their signals. The fabric router and the link
controller should put their pins in the same order, so that the abutment and
the channel have no crossings. The Termite-WOC pin order table gives every
signal pin's edge, layer and position. It is generated from the placed design,
and ``make pin-order`` fails when the committed table no longer matches the
layout.

Port budgets
------------

Every input is captured by a port register and every output is driven by one.
External delays are counted from the mean clock arrival at the block's port
registers, at every corner, and are the same in the ``func`` and ``shift``
modes. The block keeps the period less the external delay and the 30 ps setup
uncertainty. Minimum external delays are zero, so each partner must hold its
outputs for the hold requirement of the Liberty view.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 10 44

   * - edge
     - external delay, in and out
     - block share at 1.0 ns
     - output load
     - input driver
     - assumption
   * - west
     - 400 ps
     - 570 ps
     - 4 fF
     - ``BUFx4_ASAP7_75t_L``
     - The fabric router abuts the block, so there is almost no wire. The
       400 ps are the router's own register, logic and pin buffer.
   * - east
     - 450 ps
     - 520 ps
     - 10 fF
     - ``BUFx4_ASAP7_75t_L``
     - The link controller sits across a channel. The load is about 50 um of
       channel wire (near 0.18 fF/um on M4 to M7) and the receiver's pin, and
       the 450 ps cover that wire and the controller's logic.
   * - north
     - 550 ps
     - 420 ps
     - 10 fF
     - ``BUFx4_ASAP7_75t_L``
     - AHB-Lite comes from the distant configuration fabric, which has the
       longest route and is slow by nature. Clock, reset and scan enter here
       too.

The budgets only hold if the top's tree clocks each partner's registers at the
same time as the block's port registers, that is, with the block's insertion
delay below accounted for at the ``clk`` pin. ``rst_n`` has no port budget and
is bounded to 1.0 ns from the pin to the first synchronizer flop instead.
``scan_en`` is constant in each mode.

Clock
-----

``clk`` is the 1.0 GHz fabric clock and the block's only clock. It enters at
the centre of the north edge and runs on a balanced trunk to taps at the west
port registers, the bank columns and the east port registers. Every macro
clock passes a clock gate beside its macro, which opens only in the cycles in
which the macro is enabled, and the gates are fed so that the macro pins arrive
near the register mean. Synthesis adds 1,307 gates of its own for enable
registers. In scan shift the same pin carries the 100 MHz shift clock with
``scan_en`` held high, and every gate is open.

The top's tree must treat the block as a sink with the insertion delay below,
and the Liberty view carries the delay in its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``. The plan puts the port registers within
30 ps of their mean arrival at every corner, and the sign-off command's clocks
check bars 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - corner
     - insertion delay
     - port registers, worst distance from the mean
     - source
   * - SS, 0.63 V, 100 C
     - Liberty ``min_clock_tree_path`` 271.6 ps and ``max_clock_tree_path``
       330.7 ps rising, at the smallest transition
     - not measured by the clocks check, which did not end. 10.5 ps in the
       clock tree stage's report, before routing
     - run r22, Liberty view of the slow corner and the clock tree stage's report
   * - TT
     - not measured
     - not measured
     -
   * - FF
     - Liberty 157.5 ps and 202.7 ps rising
     - not measured by the clocks check. 14.5 ps in the clock tree stage's
       report, before routing
     - run r22, Liberty view of the fast corner and the clock tree stage's report

The tree builder places the root buffer (``clkbuf_0_clk``, a BUFx16f) itself,
and its place follows the netlist. In run r22 it stands 88.7 um south of the
``clk`` pin, near where it stood in runs r15 to r20 (about 98 um), and 13.1 um
from it in run r21 (the
clock tree stage's report gives the offset). The pin then drives that wire
without a buffer, which the pin's load counts: 13.9 fF at SS and 14.3 fF at FF
in the Liberty views of run r22, against 3.9 and 4.3 fF in run r21. In run
r15, three layouts with the root moved beside the pin by hand, or with a BUFx8
or a BUFx16f beside the pin in front of it, made the mean register arrival
later at every corner (by 2.1 to 18.0 ps at SS), because the root or the new
buffer then drives the long trunk wire into the whole first level (run r15
record). The top's clock buffer should drive ``clk`` as a load of up to 15 fF,
which covers both places of the root.

Reset
-----

``rst_n`` is asynchronous and low active, and the block synchronizes it. It must
be the same reset that drives the fabric port on the west edge and the link's
transaction layer on the east edge, because the block relies on them to drop
the traffic that was in flight. The block is in reset from the third rising
edge of ``clk`` after ``rst_n`` falls to the third edge after it rises.

* ``rst_n`` stays low for at least 8 cycles of ``clk``, with the clock running.
* The wire from the pin to the block's first synchronizer flop is bounded to
  1.0 ns. The Liberty view has a setup arc on ``rst_n``, but the top should
  time ``rst_n`` as an asynchronous input with a bound of its own to the pin.
* The partners stop sending when the reset takes effect and send nothing after
  it that belongs to traffic from before it.
* After reset every link credit is with the block, and the link returns a
  credit only for a message sent after the reset.
* The AHB master need not be reset with the block. A transfer that meets the
  reset waits with ``ahb_hreadyout`` low and completes after it.

The configuration registers return to their defaults on every reset, so
software programs ``LINK_CREDITS`` and ``PARK_THRESHOLD`` again when it uses
other values. ``LINK_CREDITS`` must match the link channel's receive buffers
and is written only while the block is idle, with every accepted write sent and
every fence completed, and every credit back with the block.

Scan and shift mode
-------------------

The block has sixteen scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``.
They are shifted at 100 MHz on ``clk`` with ``scan_en`` high, which is the
``shift`` mode of the SDC. ``scan_en`` must be low in functional operation.
The chains are stitched by location in layout and hold 24,347 scan flops, 1,521
or 1,522 a chain, so a full load or unload takes about 15 us at
100 MHz. The macros are not in the chains.

Every chain is stitched from the flops' inverting outputs, so the polarity of
a chain depends on its length. The pattern generator must take both from the
hand-off netlist, and our scan flush check reports them for each chain.
Clock gates are open in shift mode, the inferred ones included, and the scan
flops have no asynchronous reset.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's M8 and M9
mesh, and the chip grid connects to them from above. There are 15 straps of
each net, 1.6 um wide and running north to south over nearly the full height.
``VSS`` straps start at x = 4.28 um and ``VDD`` straps at x = 7.48 um, both on
a pitch of 21.6 um. Signals use M1 to M7 only, and M8 holds the block's mesh.

The block's static IR-drop target is 2% per rail, measured from its M9 pins,
so the chip grid's own drop to those pins comes on top and must be budgeted at
the chip level. The estimate assumes these SRAM powers at full activity, and
the figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - macro
     - count
     - power each
     - use
   * - ``fakeram7_64x256``
     - 8
     - 4.0 mW
     - bank data
   * - ``fakeregfile_64x64``
     - 8
     - 2.0 mW
     - bank entry metadata
   * - ``fakeram7_256x32``
     - 2
     - 2.5 mW
     - epoch ring

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - source
   * - static IR drop, worst rail
     - 1.13% (7.89 mV) on ``VDD``, 0.69% (4.86 mV) on ``VSS``
     - run r22, ir check
   * - power of the sustained workload at 1.0 GHz (two sectors a cycle in and
       out)
     - 130.6 mW at TT, of which the macros take 77.7 mW
     - run r22, power check on ``test=workload``

The sign-off command's power figure counts each macro twice: its typical
Liberty view on the workload's activity (24.7 mW for the 18 macros in run r22,
with their clocks gated) and, on top of that, the full-activity power of the
table above (53.0 mW in all), which the specification's limits give the command
for the IR-drop estimate and which it adds to each instance whether its clock
runs or not. The 77.7 mW of macro power is the sum of the two, so the power and
IR-drop figures are upper estimates. Without the added table the workload draws
77.6 mW, of which the macros take 24.7 mW and the standard cells 52.9 mW (run
r22, the power check's figures). Releases 1.2 and 1.3 drew 182.7
and 129.4 mW by the same count.

Four instances at full rate draw four times the workload figure.

Host contract
-------------

The link's transaction layer and the host behind it must keep these rules, and
the block's ordering guarantees hold only while they are kept.

* A GO is sent only for a write (opcode 0 or 1) that was sent in an earlier
  cycle, exactly once for each write, with the write's tag.
* A grant is sent only after the publish's ownership request, and once. The
  host never takes a grant back.
* Ownership requests get no GO.
* Credits are returned one per message received, of any opcode, and never more
  than were taken.
* After a reset nothing that belongs to traffic from before it is sent to the
  block, and every credit is with the block.

Each epoch counts its writes that wait for GO in a 10-bit counter. A write
that would take its epoch's GO counter past its maximum of 1,023 waits at the
port until a GO brings the count down. The host may therefore keep GOs back as
long as it needs to, and a slow GO round trip shows up as back-pressure on the
fabric ports (``gpuN_req_ready`` low) rather than as a broken count. At two
writes a cycle on one stream, the counter fills after about 500 cycles without
a GO.

``gpuN_req_ready`` falls only for these causes and during reset. A write whose
bank has no free entry, a publish that needs a ninth epoch, a publish or a
fence at a full count whose closed record finds no room in its ring macro's
write queue, a fence that would take its own ID's fence count in a parked tail
past 255 while its stream has eight epochs, and the write above all hold the
request, and the joint queue holds the later requests of both ports behind it. The fabric
needs no request to be held while ready is low.

A fence keeps no order between two writes of its stream to one sector. Software that needs the
later write to land last waits for the fence's completion before it sends it, or puts a publish
between the two, which the block orders. In return a stream's fences never keep its later writes
waiting in the banks, so one stream behind a slow GO holds the others only through the causes
above.

Stream IDs
----------

The block orders 40 trackers. IDs 40 to 63 are ordered together with the ID 40
below them, so a fence of one ID of such a pair also waits for the other's
earlier writes. Traffic that must stay independent should use IDs 24 to 39,
which share with no other, or leave the partner ID of a pair unused. The stream
field of every link tag is the tracker, and the link controller echoes it
unchanged in GO and grant messages. Fence completions carry the fence's own
ID.

Hand-off views
--------------

``make views`` builds the views from the final routed database, each in a
session of its own, into ``build/views/``. The GDS is the final layout
(``build/layout/final.gds``).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``final.gds``
     - the routed block merged with the kit's cell layouts
   * - ``termite_woc.lef``
     - the abstract: outline, every signal pin with its layer and position,
       obstructions on M1 to M8 over the whole block, and the M9 supply straps
       as pins
   * - ``termite_woc_slow.lib``, ``termite_woc_fast.lib``
     - the timing model at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in the
       ``func`` mode: setup and hold of each input against ``clk``, clock to
       output, port capacitance, and the clock's insertion delay
   * - ``termite_woc.v``
     - the routed netlist with scan stitched, without fill and tap cells
   * - ``termite_woc_slow.spef``, ``termite_woc_fast.spef``
     - parasitics of the routed block for each corner
   * - ``termite_woc_func.sdc``, ``termite_woc_shift.sdc``
     - the block's constraints of each mode as the timer resolves them, with
       the port budgets tied to a register near the mean clock arrival

The Liberty models are written from the block's SDC without its
``set_driving_cell`` lines, so the top's own drivers count once. Their setup
and hold arcs include the block's 5% on-chip variation, and their clock to
output arcs do not. The top should therefore time each instance with its usual
5% cell derate. ``make views-compare`` checks three inputs and three outputs of
each model against the routed block's own timing of the same ports, with that
derate on the model's delays, and fails beyond 2 ps. ``make signoff`` runs it
after the sign-off command.

The layout tool's model writer follows only the arcs that start at an input
pin. The full adder (``FAx1``) also has arcs from its carry output to its sum
output (``CON`` to ``SN``), which the block's timer and OpenSTA take. On the
views of run r11 the rising setup of ``gpu0_req_valid`` reached
``u_ingress.ready_q`` through such an arc, and the model missed it by 2.62 ps
at SS and 1.92 ps at FF, so it was optimistic. The liberty step of
``flow/views.tcl`` therefore times every port arc with and without the arcs
from output pins, and moves each model table that lacks the difference by that
much. On the r11 layout it moved one arc of 5,610 at each corner, the one above,
by 2.62 ps at SS and 1.92 ps at FF. On the layout of release 1.4 it moves two arcs
at each corner, by at most 0.26 ps, and the comparison in run r13 reads:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - corner
     - setup and hold (12 arcs)
     - clock to output at 10 fF, early and late (12 arcs)
   * - SS
     - within 0.01 ps
     - within 0.91 ps
   * - FF
     - within 0.01 ps
     - within 0.41 ps

The model is the more pessimistic side on every output arc, late arcs being
later and early ones earlier than the block's. None of these arcs passes an
SRAM, because every port has its own register, so the models' port arcs do
not rest on the typical-only SRAM views.

``make latency-table`` writes the bank latency table (edge latency and pick to
east latency of each bank on the final netlist) beside the views, from
sign-off's gate-level runs of ``test=latency``. In run r08 it read four starts
(all ones and three random) and every start gave the same figures:

====  =====================  =====================
bank  edge latency (cycles)  pick to east (cycles)
====  =====================  =====================
0     9                      4
1     9                      4
2     9                      4
3     9                      4
4     9                      4
5     9                      4
6     9                      4
7     9                      4
====  =====================  =====================

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* The kit ships the SRAM macros as abstracts only. They stay empty cells in
  the GDS, so chip DRC and LVS see them as black boxes, and timing through
  them, the IR drop and the power rest on their typical-only views and are
  estimates.
* There is no Liberty model of the ``shift`` mode. Shift timing at the top
  needs the netlist, the SPEF and the shift SDC, timed flat.
* The kit has one set of extraction rules, so the two SPEF files hold the same
  parasitics.
* The Liberty models carry no power, and their ``area`` is the block's cell
  area, not its outline. ``ahb_hresp``, ``ahb_hsize``, the unread AHB bits and
  ``scan_en`` have no arcs in the ``func`` model.
* The LEF has no antenna figures, so the top must repair antennas on its own
  nets into the block's pins.
* The SDC files tie the port budgets to a register chosen on the SS
  parasitics, and they name the block's inner pins, so they serve the block's
  own timing and not the top's.
