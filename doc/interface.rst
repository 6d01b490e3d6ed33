=====================
Termite-WOC interface
=====================

Termite-WOC has two write-request ports and two fence-completion lanes on the
west edge toward the GPU fabric, two link request channels and two host message
inputs on the east edge toward the link's transaction layer, and an AHB-Lite
slave with clock, reset and scan on the north edge. Everything runs on ``clk``.
Every input is captured by a port register and every output is driven by a
register. Signals are active high except ``rst_n``. In the names below N is 0
or 1.

Port timing
-----------

External delays are counted from the mean clock arrival at the block's port
registers and are the same in the ``func`` and ``shift`` modes. The block's
share of a port path is the period less the external delay and the 30 ps setup
uncertainty. Minimum external delays are zero. Inputs are driven by
``BUFx4_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 16 14

   * - edge
     - ports
     - input delay
     - output delay
     - block share at 1.0 ns
     - output load
   * - west
     - ``gpuN_*``, ``fenceN_*``
     - 400 ps
     - 400 ps
     - 570 ps
     - 4 fF
   * - east
     - ``linkN_*``, ``hostN_*``
     - 450 ps
     - 450 ps
     - 520 ps
     - 10 fF
   * - north
     - ``ahb_*``, ``scan_*``
     - 550 ps
     - 550 ps
     - 420 ps
     - 10 fF

``rst_n`` is asynchronous and is bounded to 1.0 ns from the pin to the first
synchronizer flop instead. ``scan_en`` is constant in each mode.

Ports
-----

GPU write requests
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 8 42 12

   * - name
     - dir
     - width
     - edge
     - meaning
     - budget
   * - ``gpuN_req_valid``
     - in
     - 1
     - west
     - a request is offered
     - in 400 ps
   * - ``gpuN_req_ready``
     - out
     - 1
     - west
     - the block takes a request offered in this cycle. One register drives
       both ports
     - out 400 ps
   * - ``gpuN_req_attr``
     - in
     - 2
     - west
     - ordering attribute (see `Encodings`_)
     - in 400 ps
   * - ``gpuN_req_stream``
     - in
     - 6
     - west
     - stream ID (see `Stream IDs and tags`_)
     - in 400 ps
   * - ``gpuN_req_line``
     - in
     - 41
     - west
     - 128-byte line address, byte address bits 47:7
     - in 400 ps
   * - ``gpuN_req_sector``
     - in
     - 2
     - west
     - 32-byte sector of the line, byte address bits 6:5
     - in 400 ps
   * - ``gpuN_req_mask``
     - in
     - 8
     - west
     - dword enables, bit i for data bits 32i+31 to 32i
     - in 400 ps
   * - ``gpuN_req_data``
     - in
     - 256
     - west
     - sector data, byte 0 at bits 7:0
     - in 400 ps

Fence completions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 8 42 12

   * - name
     - dir
     - width
     - edge
     - meaning
     - budget
   * - ``fenceN_valid``
     - out
     - 1
     - west
     - one fence of the stream below has completed
     - out 400 ps
   * - ``fenceN_stream``
     - out
     - 6
     - west
     - the fence's own stream ID
     - out 400 ps

Link request channels
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 8 42 12

   * - name
     - dir
     - width
     - edge
     - meaning
     - budget
   * - ``linkN_valid``
     - out
     - 1
     - east
     - a message is sent in this cycle and takes one credit
     - out 450 ps
   * - ``linkN_opcode``
     - out
     - 2
     - east
     - write, publish write or ownership request (see `Encodings`_)
     - out 450 ps
   * - ``linkN_tag``
     - out
     - 9
     - east
     - ``{tracker[5:0], epoch slot[2:0]}``, echoed by the GO or grant
     - out 450 ps
   * - ``linkN_line``
     - out
     - 41
     - east
     - line address as received
     - out 450 ps
   * - ``linkN_sector``
     - out
     - 2
     - east
     - sector as received
     - out 450 ps
   * - ``linkN_mask``
     - out
     - 8
     - east
     - mask as received, zero for an ownership request
     - out 450 ps
   * - ``linkN_data``
     - out
     - 256
     - east
     - data as received, zero for an ownership request
     - out 450 ps
   * - ``linkN_credit``
     - in
     - 1
     - east
     - returns one credit of channel N
     - in 450 ps

Host messages
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 8 42 12

   * - name
     - dir
     - width
     - edge
     - meaning
     - budget
   * - ``hostN_valid``
     - in
     - 1
     - east
     - a message arrives in this cycle
     - in 450 ps
   * - ``hostN_grant``
     - in
     - 1
     - east
     - 1 for an ownership grant, 0 for a GO of one write
     - in 450 ps
   * - ``hostN_tag``
     - in
     - 9
     - east
     - the tag of the request that the message answers
     - in 450 ps

AHB-Lite slave
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 8 42 12

   * - name
     - dir
     - width
     - edge
     - meaning
     - budget
   * - ``ahb_hsel``
     - in
     - 1
     - north
     - slave select
     - in 550 ps
   * - ``ahb_haddr``
     - in
     - 12
     - north
     - byte address, bits 11:2 select the register
     - in 550 ps
   * - ``ahb_htrans``
     - in
     - 2
     - north
     - transfer type, NONSEQ or SEQ start a transfer
     - in 550 ps
   * - ``ahb_hwrite``
     - in
     - 1
     - north
     - 1 for a write
     - in 550 ps
   * - ``ahb_hsize``
     - in
     - 3
     - north
     - ignored, every transfer acts on the whole word
     - in 550 ps
   * - ``ahb_hwdata``
     - in
     - 32
     - north
     - write data, in the data phase
     - in 550 ps
   * - ``ahb_hready``
     - in
     - 1
     - north
     - the bus's ready, qualifies the address phase
     - in 550 ps
   * - ``ahb_hrdata``
     - out
     - 32
     - north
     - read data, in the data phase
     - out 550 ps
   * - ``ahb_hreadyout``
     - out
     - 1
     - north
     - high, except while a transfer waits on the reset
     - out 550 ps
   * - ``ahb_hresp``
     - out
     - 1
     - north
     - always 0 (OKAY)
     - out 550 ps

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 8 42 12

   * - name
     - dir
     - width
     - edge
     - meaning
     - budget
   * - ``clk``
     - in
     - 1
     - north
     - fabric clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
     -
   * - ``rst_n``
     - in
     - 1
     - north
     - asynchronous reset, low active, shared with the fabric port and the
       link's transaction layer
     - 1.0 ns max
   * - ``scan_en``
     - in
     - 1
     - north
     - 1 in ``shift`` mode, 0 in ``func`` mode
     - constant
   * - ``scan_in``
     - in
     - 16
     - north
     - scan chain inputs
     - in 550 ps
   * - ``scan_out``
     - out
     - 16
     - north
     - scan chain outputs, zero before the chains are stitched
     - out 550 ps

The signal pins number 648 on the west edge, 662 on the east edge and 121 on
the north edge.

Encodings
---------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - field
     - value
     - meaning
   * - ``gpuN_req_attr``
     - 0
     - relaxed write
   * -
     - 1
     - release write (publish), the last write of its epoch
   * -
     - 2
     - fence, line, sector, mask and data are ignored
   * -
     - 3
     - reserved, taken as a relaxed write and sets ``STATUS.BAD_ATTR``
   * - ``linkN_opcode``
     - 0
     - write
   * -
     - 1
     - publish write
   * -
     - 2
     - ownership request for the line, mask and data zero
   * -
     - 3
     - never sent
   * - ``hostN_grant``
     - 1
     - ownership grant for the publish with this tag
   * -
     - 0
     - GO for one write (opcode 0 or 1) with this tag

A tag names a tracker and one of its eight epoch slots, not a single write. A
relaxed write that was charged early carries the slot of the epoch that it was
charged to, which can be older than the epoch in which it was issued.

Stream IDs and tags
-------------------

The block orders 40 trackers. IDs 0 to 39 each have their own, and an ID s from
40 to 63 is ordered on tracker s - 40 together with ID s - 40. The stream field
of a link tag is the tracker (0 to 39), and a GO or grant must echo it. A
completion carries the fence's own ID, so ID 45's fences complete as 45. Two
IDs that share a tracker are ordered as one stream at the ports, so for example
a fence of ID 45 completes only after the earlier writes of ID 5 are
observed.

Transfers
---------

GPU requests
~~~~~~~~~~~~

A request is accepted in a cycle in which its valid and ``gpuN_req_ready`` are
both high. Ready is the same on both ports, and the block needs no request to be
held while ready is low. Program order is the order of acceptance, earlier
cycles first and port 0 before port 1 in one cycle. The fabric must present the
requests of a stream in that order. The block carries line, sector, mask and
data unchanged to the link.

Ready falls only for the back-pressure causes of the specification and during
reset. Nothing accepted is lost or sent twice.

Completion lanes
~~~~~~~~~~~~~~~~

Each fence produces exactly one completion, a cycle with ``fenceN_valid`` high
and its own stream ID on ``fenceN_stream``. There is no back-pressure. Up to two
completions go out in a cycle, and lane 0 carries the older one. A stream's
completions keep the order of its fences. Outside reset ``fenceN_stream`` keeps
its value while ``fenceN_valid`` is low.

Link requests
~~~~~~~~~~~~~

Every message takes one credit of its channel, and there are no other flow
controls. Each channel starts from ``LINK_CREDITS`` after reset, and each cycle
with ``linkN_credit`` high returns one credit. Fields other than
``linkN_valid`` are meaningful only while it is high. Outside reset they keep
their values while it is low.

Every write and publish write is sent exactly once. Every publish has at most
one ownership request, sent with the publish's tag, line and sector when its
epoch is the head. It has none only when a grant outside the host contract
released the publish before the request was picked. The cycle in which an
uncontended write is sent is derived in the specification's section Latency
budget.

GO and grant messages
~~~~~~~~~~~~~~~~~~~~~

Each cycle can carry one message on each host input. A GO decrements the count
of the epoch that its tag names, and a grant marks the head's publish as granted.
Messages that the block does not expect are dropped or taken as the
specification's section Unexpected messages gives, and set a ``STATUS`` bit.
A tag whose stream field is 40 or more names no tracker, so its GO or grant is
dropped. Within one cycle ``host1`` is applied after ``host0``.

Ordering at the ports
~~~~~~~~~~~~~~~~~~~~~

For one stream, in program order:

* A publish write appears on a link channel only after a GO has arrived for
  every earlier write of its stream and a grant has arrived for its own tag.
* A fence completion appears only after a GO has arrived for every write of the
  stream accepted before the fence. It can also wait for writes accepted after
  it (see `Where requests meet`_).
* Of two writes to one sector with a publish between them, the later appears
  on a link channel only after the earlier one's GO has arrived. A fence between
  them does not keep this order. The fabric that needs it waits for the fence's
  completion before it sends the later write (see `Where requests meet`_).
* Relaxed writes of one epoch appear in any order.

Streams are independent of each other, except that two IDs that share a
tracker are ordered as one stream.

Host-side contract
------------------

The link's transaction layer and the host behind it must keep these rules. The
block's guarantees hold only while they are kept.

* A GO is sent only for a write (opcode 0 or 1) that was sent in an earlier
  cycle, exactly once for each write, with the write's tag.
* A grant is sent only after the publish's ownership request, and once. The
  host never takes a grant back.
* Ownership requests get no GO.
* No epoch has more than 1,023 writes waiting for GO.
* Credits are returned one per message received, of any opcode, and never more
  than were taken.
* After a reset nothing that belongs to traffic from before it is sent to the
  block, and every credit is with the block.

Reset at the ports
------------------

Edges are rising edges of ``clk``. The block is in reset from the third edge
after ``rst_n`` falls to the third edge after it rises, and the first cycle out
of reset begins at that edge. When ``rst_n`` changes close to an edge, each edge
below can come one later.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - behaviour
   * - ``gpuN_req_ready``
     - low in every cycle of the reset, from the third edge after the fall. It
       is high in the first cycle out of reset
   * - ``linkN_valid``, ``fenceN_valid``
     - low from the fourth edge after the fall until traffic after the reset
       produces them
   * - ``hostN_*``
     - ignored during the reset, taken from the first cycle out of reset
   * - ``linkN_credit``
     - ignored during the reset. The credit counters reload ``LINK_CREDITS``
       just after it, and a return in the reload cycle is ignored
   * - ``ahb_*``
     - address phases are taken during the reset. A transfer whose data phase
       falls in the reset waits with ``ahb_hreadyout`` low and completes in the
       first cycle out of reset, against the registers' reset values
   * - other outputs
     - meaningful only with their valid or in a read data phase, and can be
       unknown otherwise

``rst_n`` must stay low for at least 8 cycles. What the block accepts or sends
before the third edge after the fall is lost with the reset, as is everything
in flight, and the partners on ``rst_n`` drop the same traffic.
``gpuN_req_ready``, ``linkN_valid``, ``fenceN_valid``, ``ahb_hreadyout`` and
``ahb_hresp`` are never unknown once the reset has taken effect, from any start
state, provided the bus is idle with ``ahb_hready`` high. The registers take
their reset values, so software must program ``LINK_CREDITS`` and
``PARK_THRESHOLD`` again after every reset when it uses values other than the
defaults.

Registers
---------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high in the address phase. Every transfer completes with zero wait states
outside reset and answers OKAY. ``ahb_haddr[1:0]`` and ``ahb_hsize`` are
ignored, so every access acts on the whole word. Addresses not listed read 0,
and writes to them or to read-only registers are ignored. Bits not listed read
0. ``STATUS`` and the configuration registers read as they stand after the edge
that ends the address phase, so a write just before the read and an event in
the address-phase cycle are included. A counter reads as it stood in the
address-phase cycle. ``ahb_hrdata`` changes only in the data phase of a read
and holds its value through idle cycles and write data phases.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 13 53

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x574F4301
     - [31:0] block identification, "WOC" (0x574F43) and version 0x01
   * - 0x004
     - ``LINK_CREDITS``
     - RW
     - 0x00001010
     - [5:0] credits of channel 0, [13:8] credits of channel 1. A write loads
       both channels' credit counters with the new values
   * - 0x008
     - ``PARK_THRESHOLD``
     - RW
     - 0x00000030
     - [6:0] waiting entries (PARKED, HOLDHEAD or PUBWAIT) at which a bank's
       parked flag is set. 0 sets every flag, and values above 64 set none. The
       flag follows the count two cycles late, so a bank can pass the value by
       a few writes. Above 56 a bank can fill before its flag is set, and a
       fencing stream with slow GOs can then hold both ports
   * - 0x00C
     - ``STATUS``
     - W1C
     - 0x00000000
     - sticky, a 1 written clears the bit. [0] ``BAD_GO``, a GO for an epoch
       that has no GO counter or whose count is zero, or with a tag stream field
       of 40 or more. [1] ``BAD_GRANT``, a grant that does not name a head with an
       ungranted publish, or with a tag stream field of 40 or more. [2]
       ``BAD_ATTR``, a request with attribute 3, set at its acceptance at the
       port. [3] ``CREDIT_OVF``, a credit beyond the loaded value
   * - 0x010
     - ``WRITES_IN``
     - RO
     - 0
     - [31:0] writes accepted at the west ports, publishes and attribute 3
       included
   * - 0x014
     - ``WRITES_OUT``
     - RO
     - 0
     - [31:0] writes and publish writes sent (opcodes 0 and 1)
   * - 0x018
     - ``FENCES_IN``
     - RO
     - 0
     - [31:0] fences accepted at the west ports
   * - 0x01C
     - ``FENCES_DONE``
     - RO
     - 0
     - [31:0] fence completions sent
   * - 0x020
     - ``OWN_REQUESTS``
     - RO
     - 0
     - [31:0] ownership requests sent
   * - 0x024
     - ``GO_COUNT``
     - RO
     - 0
     - [31:0] GO messages accepted
   * - 0x028
     - ``GRANT_COUNT``
     - RO
     - 0
     - [31:0] grants accepted
   * - 0x02C
     - ``HOLD_CYCLES``
     - RO
     - 0
     - [31:0] cycles with ``gpuN_req_ready`` low outside reset

The counters are 32 bits wide, wrap and count up to two events a cycle.
``WRITES_OUT`` and ``OWN_REQUESTS`` count a message at its pick, so a read whose
address phase is two cycles before the message is at the link port already
includes it. Every other counter includes its event in reads whose address
phase is at least four cycles after the port shows it, and ``FENCES_DONE`` from
the first cycle after. For ``WRITES_IN`` and ``FENCES_IN`` that event is the
request's acceptance at the port. The testbench compares counters only after
the block has been idle for at least 10 cycles. ``LINK_CREDITS`` should be
written only while the block is idle, with every accepted write sent and every
fence completed, and every credit back with the block.

Bank hash and bucket
--------------------

The sector address SA is ``{line[40:0], sector[1:0]}``, 43 bits. The bank is the
XOR of its 3-bit groups, and the signature bucket is the XOR of its 4-bit groups.

::

   bank   = SA[2:0] ^ SA[5:3] ^ ... ^ SA[41:39] ^ {2'b0, SA[42]}
   bucket = SA[3:0] ^ SA[7:4] ^ ... ^ SA[39:36] ^ {1'b0, SA[42:40]}

``woc_pkg`` holds both as ``bank_hash`` and ``bucket_hash``. A write goes to its
hashed bank, except that when the two requests that the ingress takes together
are both writes that hash alike, the younger goes to the partner bank (bank XOR
1). To aim a write at bank k with nothing else in flight, take line ``k >> 2``
and sector ``k & 3``. More examples:

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 20 20

   * - line
     - sector
     - SA
     - bank
     - bucket
   * - 0x0
     - 3
     - 0x3
     - 3
     - 3
   * - 0x1
     - 1
     - 0x5
     - 5
     - 5
   * - 0x123
     - 2
     - 0x48E
     - 7
     - 2
   * - 0x100_0000_0000
     - 0
     - 0x400_0000_0000
     - 1
     - 4

The four sectors of one line fall in four different banks, which share bank
bit 2 and so fill two columns.

Every bit of SA falls in exactly one group of each hash, so the hashed bank and
the bucket always have the same parity (the XOR of their bits), which is the
parity of SA. Writes that hash to partner banks therefore never share a bucket,
and a testbench that wants a given bank and bucket must pick them of equal
parity. A write moved to the partner bank keeps its bucket.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two writes of one stream to one sector with no publish or fence between
       them
     - order free, which value is observed last is undefined
   * - two writes of one stream to one sector with a publish between them
     - observed in program order, the later leaves after the earlier's GO
   * - two writes of one stream to one sector with fences but no publish
       between them
     - order free, whether or not a fence closed an epoch
   * - writes of IDs on different trackers to one sector
     - order free
   * - requests of two IDs that share a tracker
     - ordered as one stream. Each fence completes once under its own ID, and
       when one retirement completes fences of both, those of the lower ID come
       first
   * - a publish and a relaxed write of its stream to one line
     - an earlier write is observed before the publish leaves. A later write to
       the publish's sector leaves after the publish's GO. A later write to
       another sector of the line is order free and can leave before the
       publish or its grant
   * - relaxed writes of a stream after a publish that has unretired epochs
       ahead of it, for example because fences came before it
     - a write whose bucket no write before the publish has set can leave at
       once, before the publish's grant and before the writes ahead of the
       fences are observed. A write whose bucket is set leaves after the
       publish's GO. This holds behind any number of publishes and fences at a
       full count within the stream's eight epochs
   * - two GO messages for one counter in one cycle
     - both count, ``host0`` first. With one count left, ``host1`` is dropped
       and sets ``BAD_GO``
   * - a GO and a grant for one stream in one cycle
     - both are applied
   * - a GO at the port in cycle 3 of a write of its slot (the write's stamping
       cycle when uncontended), before the write has left
     - counts for that write, whose own GO must then not be sent
   * - a grant for an epoch that has none pending
     - dropped, sets ``BAD_GRANT``
   * - two grants for one head in one cycle
     - ``host0`` is accepted, ``host1`` is dropped and sets ``BAD_GRANT``
   * - a grant for the head's publish before its ownership request was sent
     - outside the host contract, but accepted. The request is not sent if the
       publish is released before the request is picked, and is sent otherwise
   * - a GO or grant whose tag has a stream field of 40 or more
     - dropped, sets ``BAD_GO`` or ``BAD_GRANT``
   * - a fence merged into a parked tail
     - completes with that tail, so it also waits for writes that joined the
       tail after it
   * - a fence of a stream with a parked tail in which its ID's fence count is
       255
     - closes that tail and is merged into a new one. It is held only while
       the closed record waits for room in its ring macro's write queue, and
       when the stream already has eight epochs
   * - two requests of one stream on the two ports in one cycle
     - port 0 first in program order
   * - two writes taken together by the ingress that hash to one bank
     - the older takes the bank, the younger the partner bank
   * - the two oldest writes or publishes at the ordering engine, from two
       ingress cycles, in one bank
     - the younger is stamped one cycle later, with every request behind it.
       Its GO slot and the order of link messages follow the rules above, and
       only its cycle moves (release 1.4)
   * - a publish stamped together with an older request of its stream that
       opens a counted epoch (a publish stamped with two to seven epochs, or a
       fence at a full count that closes a counted epoch)
     - the younger is stamped one cycle later, with every request behind it,
       and only its cycle moves
   * - a write and a read of one bank
     - never in one cycle, the scheduler moves the read to another cycle
   * - two picks of one bank
     - never in one cycle
   * - a write stamped in the cycle its epoch activates
     - treated as stamped after the activation
   * - two closings for one ring macro in one cycle
     - both are queued when there is room for both, otherwise the one without
       room and every later request is held
   * - an AHB write and an event counter update in one cycle
     - the counter is read-only, so the write is ignored and the event counts
   * - an AHB write of 1 to a ``STATUS`` bit and a new event for it in one cycle
     - the bit stays set
   * - an AHB write to ``LINK_CREDITS`` and a pick or credit return
     - the counters restart at the written value. No pick is made and returns
       are ignored in the reload cycle
   * - an AHB read and an update of that register in the address-phase cycle
     - included for ``STATUS`` and the configuration registers, not for a
       counter
   * - two fence completions in one cycle
     - lane 0 carries the older
