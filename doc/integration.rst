=======================
Termite-WOC integration
=======================

Termite-WOC is one flat hard block, placed once behind each x16 host-link port
of the GPU, four in all. Each instance is independent and shares no state with
the others. It abuts the fabric router on its west edge, faces the link
controller across a channel on its east edge and takes configuration, clock,
reset and scan from the north. The south edge has no pins.

Clock
-----

``clk`` is the 1.0 GHz fabric clock and the block's only clock. It enters at
the centre of the north edge. The block's own tree is balanced so that the port
registers on the west and east edges sit within 30 ps of their mean arrival
(a target until the routed block is measured), and the port budgets are counted
from that mean. The Liberty view's arcs are referenced to the ``clk`` pin, so
they include the block's insertion delay. In scan shift the same pin carries
the 100 MHz shift clock with ``scan_en`` held high.

Reset
-----

``rst_n`` is asynchronous and low active, and the block synchronizes it. It must
be the same reset that drives the fabric port on the west edge and the link's
transaction layer on the east edge, because the block relies on them to drop
the traffic that was in flight. The contract on that shared reset:

* ``rst_n`` stays low for at least 8 cycles of ``clk``, with the clock running.
* The wire from the pin to the block's first synchronizer flop is bounded to
  1.0 ns.
* The partners stop sending when the reset takes effect and send nothing after
  it that belongs to traffic from before it.
* After reset every link credit is with the block, and the link returns a
  credit only for a message sent after the reset.
* The AHB master need not be reset with the block. A transfer that meets the
  reset waits with ``ahb_hreadyout`` low and completes after it.

The configuration registers return to their defaults on every reset, so
software programs ``LINK_CREDITS`` and ``PARK_THRESHOLD`` again when it uses
other values. ``LINK_CREDITS`` must match the link channel's receive buffers
and is written only while no message is waiting for a credit return.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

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

West and east pins are spread evenly over their edge, and north pins over the
middle 70% of theirs. The ``gpuN`` and ``linkN`` ports follow the order of their
port tables in the Termite-WOC interface document, lowest bit first, and the
fence and host groups are in alphabetical order of their signals. The fabric
router's and link controller's pins should follow the same order to keep the
abutment and the channel free of crossings. The LEF view and the pin-order file
give the exact positions. Port budgets and loads are given in the interface
document.

The outline is derived from the synthesized netlist and fixed at RTL freeze.
The first placement, on a netlist with 64 trackers, gave a die of
330.3 x 207.1 um (an early figure, the LEF view holds the final one).

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's M8 and M9
mesh, and the chip grid connects to them from above. Signals use M1 to M7 only.
The block's static IR-drop target of 2% per rail is measured from its M9 pins,
so the chip grid's own drop to those pins comes on top of it and must be
budgeted at the chip level. The IR figure rests on assumed SRAM power at full
activity and is an estimate.

Stream IDs
----------

The block orders 40 trackers. IDs 40 to 63 are ordered together with the ID 40
below them, so a fence of one ID of such a pair also waits for the other's
earlier writes. Traffic that must stay independent should use IDs 24 to 39,
which share with no other, or leave the partner ID of a pair unused. The stream
field of every link tag is the tracker, and the link controller echoes it
unchanged in GO and grant messages. Fence completions carry the fence's own
ID.

Scan
----

The block has sixteen scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted at 100 MHz with ``scan_en`` high. ``scan_en`` must be low in functional
operation. The chains are stitched by location in layout, and the hand-off
netlist holds them.

Hand-off views
--------------

The Makefile builds these views from a clean checkout:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - use at the GPU top
   * - GDS
     - the routed block with the kit's cell and macro layouts merged in
   * - LEF
     - the abstract for placement and routing: outline, pins, obstructions and
       the M9 supply straps
   * - Liberty
     - the timing model of the ports for chip timing
   * - netlist
     - the routed Verilog netlist, scan stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

The pin order and the measured bank and edge-to-edge latencies are handed over
with them and are listed in the README. The kit's SRAM views are abstract and
typical only, and the project supplies its own simulation models for the data
macro and the register file. Timing through the macros, the IR drop and every
other figure that rests on these views are estimates.
