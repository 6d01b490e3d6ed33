=========================
Termite-WOC specification
=========================

Termite-WOC is the write-ordering converter between the GPU fabric and one x16
coherent host-link port. It takes two streams of 32-byte write sectors from the
fabric, parks them in eight SRAM banks and sends them onto two credit-based link
request channels in an order that keeps every stream's publish and fence rules.
The GPU carries four instances, one behind each link port. The block is flat,
built in ASAP7 and clocked by the 1.0 GHz fabric clock, with 18 SRAM macros.
The plan estimated about 50,000 cells, and the first synthesis gave about
153,000 (see `Outline`_). The top module and the sign-off level are both
``termite_woc``.

Every port, encoding and register field is defined in the Termite-WOC interface
document.

What the block guarantees
-------------------------

Program order is the order of acceptance at the west ports, earlier cycles
first and port 0 before port 1 within a cycle. For every stream:

* A publish write reaches the link only after every earlier write of its stream
  has been globally observed and ownership of the publish line is held.
* A fence completes only when its epoch has retired, so every write of its
  stream before it has been globally observed.
* Relaxed writes of one epoch may leave in any order.
* Two writes of the stream to one sector are observed in program order when
  the earlier is a publish or when a publish lies between them (see
  `Same-sector signatures`_). A fence alone does not order them.
* Nothing is dropped or duplicated, and one stream's fence never stalls another
  stream, except while a tail that the fence closes waits for room in its ring
  macro's write queue, when the fence or a later publish of its stream would
  need a ninth epoch, or when a GO counter of its stream reaches its limit
  (see `Back-pressure`_ and `GO counter limit`_).

In these rules a stream is one tracker of the ordering engine. IDs 40 to 63
share the tracker of the ID 40 below them (see `Stream IDs`_), so the two IDs of
a shared tracker are ordered as one stream, and a fence of one can hold back the
later writes of the other. Only their fence completions stay apart.

Throughput is two sectors a cycle in and out (64 GB/s at 1.0 GHz). The limits
fix two latencies, derived under `Latency budget`_. An
uncontended relaxed write leaves the east edge at most 9 cycles after it enters
the west edge, and every bank delivers read data to the east output register in
the same number of cycles after the scheduler's pick, at most 6.

Sizes
~~~~~

The shared sizes stand in ``woc_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - parameter
     - value
     - meaning
   * - ``STREAMS``
     - 40
     - trackers, each holding the ordering state of one or two stream IDs
       (IDs are six bits wide)
   * - ``BANKS``
     - 8
     - pending-write banks
   * - ``ENTRIES``
     - 64
     - entries per bank, 512 in all
   * - ``EPOCHS``
     - 8
     - epochs per stream, the ring of epoch slots
   * - ``BUCKETS``
     - 16
     - same-sector signature buckets per signature
   * - ``WCOUNT_W``
     - 10
     - bits of a write count or GO counter
   * - ``FCOUNT_W``
     - 8
     - bits of a fence count (at most 255)

Ordering model
--------------

Epochs
~~~~~~

A stream's requests are cut into epochs. An epoch collects the writes that
arrive after the previous closing request, and it is closed by a publish (the
release write, which is the epoch's last write) or by a fence (which carries no
write). A stream holds up to eight epochs in a ring of eight slots, and the slot
number is the epoch field of every tag. We name epochs by position. Position 0
is the head (the oldest) and position n-1 is the tail, where n runs from 1 to 8.
The tail is always open, and new writes join it.

Positions 0 and 1 are the two active epochs. Their writes may leave as soon as
they are in SRAM, and writes of the second epoch may leave before the head
drains. Each active epoch has a GO counter in flops (``go0``, ``go1``) that
counts its writes that were stamped and are not yet globally observed. Writes
at positions 2 and up are parked. They stay in their bank, counted in their
epoch's record, until the epoch becomes active.

The exception is an epoch that follows a publish stamped at n of 2 or more.
Such an epoch is counted: it has a GO counter of its own, and its writes may
leave at once. Without it, a write after such a publish could only park or be
counted in an epoch ahead of the publish, and either way it would wait for the
epochs that the publish waits for (see `Early charging`_). Counted epochs lie
at positions 2 and up and run without a gap up to the tail. The counted tail
is counted in ``go2``. When a publish or a fence at a full count closes it, its
count moves into the closed counter of its position, one of ``gc2`` to ``gc6``,
which from then on only falls. When a counted epoch becomes the second,
``go1`` takes its count.

The ordering engine keeps this state for each tracker:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - state
     - contents
   * - head slot, epoch count
     - ``h`` (3 bits) and ``n`` (1 to 8)
   * - GO counters
     - ``go0``, ``go1`` and ``go2``, 10 bits each, with a full flag each, and
       go2's slot and valid bit
   * - closed counters
     - ``gc2`` to ``gc6``, for positions 2 to 6, 10 bits each, with a valid
       bit each, and a bit that marks the tail as counted
   * - head record
     - fence count, has publish, granted, released
   * - second record
     - fence count, has publish
   * - next record
     - position 2 when it is closed: write count, fence count, has publish,
       valid
   * - tail record
     - only while the tail is parked (n of 3 or more): write count, fence count
   * - signatures
     - ``sig_old`` and ``sig_group``, 16 bits each, and the old depth (0 to 7)
       (see `Same-sector signatures`_)
   * - upper fence counts
     - trackers 0 to 23 only: a second fence count in the head, second, next
       and tail records, for the ID 40 above the tracker

Records of closed epochs at positions 3 and up live in the epoch ring (see
`Memories`_). Every fence count below is the count of the fence's own ID.

Stamping
~~~~~~~~

Every accepted request is stamped by the ordering engine, in cycle 3 when
nothing waits ahead of it. Two lanes are stamped a cycle in program order, and
lane 1 sees the effect of lane 0 on the same stream. A write is "hit" when the
bucket of its sector address is set in ``sig_old``, which stands for the
stream's writes before its last publish (see `Same-sector signatures`_). The
scheduler entry states are explained under `Entry states and wake-up`_.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - request
     - stream state
     - effect
     - entry state
   * - relaxed
     - n = 1
     - joins the head, ``go0`` + 1
     - READY
   * - relaxed
     - n = 2
     - joins the second, ``go1`` + 1
     - HOLDHEAD if hit, else READY
   * - relaxed
     - n of 3 or more, the tail is counted
     - joins the tail, ``go2`` + 1, tag slot of the tail
     - HOLDHEAD if hit, else READY
   * - relaxed
     - n of 3 or more, the tail not counted, ``go1`` not full, and either
       the old depth is 1, or
       the old depth is 0, the write is not hit and the bank parked flag is
       set, n = 8 or the tail write count is 64 or more
     - charged early to the second, ``go1`` + 1, tag slot of the second
     - HOLDHEAD if hit, else READY
   * - relaxed
     - n of 3 or more, otherwise
     - joins the parked tail, write count + 1
     - HOLDHEAD if hit, else PARKED
   * - publish
     - n = 1
     - joins the head and closes it (n becomes 2)
     - PUBOWN
   * - publish
     - n from 2 to 7
     - joins the tail, sets has publish and closes it (n + 1), and the new
       tail is counted
     - PUBWAIT
   * - publish
     - n = 8
     - held, because it needs a ninth epoch
     -
   * - fence
     - n of 1 or 2
     - tail fence count + 1, the tail closes (n + 1)
     - no entry
   * - fence
     - n of 3 or more, count below 255
     - joins the parked tail (fence count + 1), which stays open
     - no entry
   * - fence
     - n from 3 to 7, count at 255
     - the tail closes without it (n + 1), and the fence is the first request
       of the new tail (fence count 1), which is counted if the closed tail
       was
     - no entry
   * - fence
     - n = 8, count at 255
     - held, because it needs a ninth epoch
     -

In the fence rows, the count is the fence's own ID's count in the parked tail.
A publish counts like a write, but it is never charged early. A write or publish
that joins a counted tail is counted in ``go2`` and not in the tail's write
count, so a counted epoch's record holds no writes. When a publish or
a full fence count closes a tail at position 3 or more, the closed record goes
to its ring macro's write queue. A tail closed at position 2 goes straight into
the next record.

A write or publish that joins the head (n = 1), the second (n = 2) or a counted
tail is held while that epoch's GO counter is full (see `GO counter limit`_). A relaxed write
that would be charged early to a full ``go1`` joins the parked tail instead.

A publish on lane 1 waits one cycle when lane 0 of the same cycle opens a
counted tail of its stream, as the younger of two events for one bank does
(see `Entry table`_), and every later request waits with it. So at most one
counted tail of a stream closes in a cycle, and one count a cycle moves from
``go2`` into a closed counter.

A held request holds every later request of both ports, so program order is
kept across the ports. Stamping sits in the same cycle and place as retirement,
so a stamp always sees the current head and count of its stream, and no write
can be charged to an epoch that has already retired. When a stream retires in
the cycle one of its requests is stamped, the retirement comes first and the
request is stamped against the shifted stream.

Early charging
~~~~~~~~~~~~~~

A parked write holds its bank entry until its epoch becomes active, which
behind a slow GO can take a whole GO round trip. One stream that fences often
would then fill all 512 entries with parked writes and hold every other stream
at the ports. So a relaxed write at n of 3 or more is made eligible at once
wherever that orders it behind nothing that comes after it in program order.
Which way depends on the old depth, that is on where the stream's last
unretired publish stands.

Counted tails are described below. While the tail is not counted and the old
depth is 0, the stream has no unretired publish. A relaxed write that would
park is charged to the second active epoch when its bank's parked flag is set, when the stream already has eight epochs or when its parked tail
already counts 64 writes, unless it is hit. It is eligible at once. This only
makes the second epoch retire later, and so delays the fences of the stream
that follow it, never another stream. The head never takes new writes once it
is closed, so the head still drains.

While the tail is not counted and the old depth is 1, the last publish's epoch
is the head, and every relaxed write of the stream is charged to the second, whatever its bank's flag.
A hit write gets HOLDHEAD there and leaves as soon as the publish's epoch
retires. No write then parks behind a fence that came after the publish.

While the old depth is 2 or more, position 1 lies at or before the epoch that
the last publish closed. A write charged there would make the publish wait for
its GO, and with the publish every write that the publish's buckets hit, so no
write is charged early. Instead the publish made its new tail a counted epoch
when it was stamped, and every relaxed write that joins that tail is counted in
``go2``, carries the tail's slot and is READY, or HOLDHEAD if hit. When the
tail becomes the second, ``go1`` takes go2's count and ``go2`` is free. The
writes after the publish thus leave as they would if the publish had been
stamped at the head.

A later publish, or a fence at a full count, that closes a counted tail makes
the tail that it opens a counted epoch too. The closed epoch's count moves from
``go2`` into the closed counter of its position, and ``go2`` starts again at
zero for the new tail. So while the old depth is 2 or more the tail is always
counted, whatever mix of publishes and fences came before, and no write of the
stream parks or is charged early. A stream can have up to six counted epochs,
at positions 2 to 7. A counted tail at an old depth of 0 or 1 is left only
behind a counted epoch that a full fence count closed, since the epoch right
after a publish is already the second once the publish's epoch is the head.
Such a tail still takes the stream's relaxed writes in ``go2``, ahead of the
early-charging rules above. The buckets of the writes before a publish
stamped at n of 2 or more stay set until the epochs up to the publish's own
have retired.

The cap of 64 parked writes keeps a stream's parked backlog small. A parked tail
that becomes the second loads its write count into ``go1``, so a large backlog
would bring a stream with slow GOs closer to the GO counter limit.

The flag is set while the bank's waiting entries (PARKED,
HOLDHEAD or PUBWAIT) number at least ``PARK_THRESHOLD`` (48 of 64 after reset).
The scheduler registers the count by quarters before it compares, so the flag
lags the entry table by two cycles, and the table lags stamping by two more. A
bank can therefore take a few writes past its threshold before early charging
starts.

For example, stream 5 has n = 4, no unretired publish, and bank 2 has reached
its threshold. A relaxed write of stream 5 that goes to bank 2 is counted in
``go1``, carries the tag slot of position 1 and can be picked at once. The
fence that closed position 1 now also waits for this write's GO before it
completes, which is more ordering than needed and never less.

In a second example, stream 7 sends eight writes, a fence, a write W, a fence
and a publish P behind a slow GO. The fences close the head and the second, so
P closes position 2 and leaves n = 4 with an old depth of 3, and the new tail
at position 3 is counted. The later writes of stream 7 that are not hit
leave at once with the tail's slot. If stream 7 then publishes P2, P2 closes
that tail, which keeps its count, and the tail after P2 is counted in turn.
When the head and W's epoch have retired, P asks for ownership, and P's
successor becomes the second with go2's count in ``go1``. The hit writes wait in the tail as HOLDHEAD until P's epoch retires,
as they would have behind a publish at the head. Charged to W's epoch instead,
each later write would have delayed W's retirement, and P with it, by up to one
GO round trip.

When ``go1`` is full, a write that would be charged early parks in the tail as
PARKED and is not held. Its tail count stays at 512 or
less because every parked write holds an entry.

GO counter limit
~~~~~~~~~~~~~~~~

The GO counters have 10 bits, so an active epoch can count at most 1,023
unobserved writes. The count includes writes that are still parked in their
bank waiting for a pick, HOLDHEAD writes of the second epoch and writes on
their way to the link, not only those waiting for the host's GO. Stamping keeps
the counters below the wrap with a registered flag per counter. The flag is set
when the counter, after that cycle's retirement, stands at 1,018 or more, and a
write or publish that would join an epoch whose flag is set is held. So the
back-pressure cause is a write or publish that joins an epoch whose GO counter
stood at 1,018 or more in the cycle before.

The threshold leaves room for six increments below 1,023. A stamp in cycle t reaches the counter at the
end of t+1, so the counter in cycle t holds the stamps up to t-2. The flag read
in cycle t was formed from the counter of t-1, which holds the stamps up to
t-3. Still missing from it are the stamps of t-2 and t-1 (two each) and lane 0
of cycle t, so lane 1 can bring the counter to the flag's source plus six. A
flag source of 1,017 therefore ends at most at 1,023. A retirement in t-1 or t
only moves these increments from ``go1`` to ``go0`` or from ``go2`` or a
closed counter to ``go1``, and go1's flag is then formed from the count that it
takes. Only ``go2`` rises. A closed counter takes go2's count, with the
increments still on their way, in the cycle after the stamp that closed its
epoch, and after that it only falls, so it needs no flag. A ``go1`` loaded from a record holds at most 512, because every
write counted in a parked tail or next record still holds an entry. GO decrements are left out of the flag, which keeps the host
decode off the stamp path and costs at most two cycles of extra hold after the
GO that brings the counter below the limit.

A stream whose writes outrun its GOs by 1,018 reaches the limit and holds both
ports whether or not it fences. A parked tail adds its write count to ``go1``
when it becomes the second, so fences bring the limit closer. The cap of 64
parked writes keeps that count small, apart from writes that found ``go1``
full, which park past it (see `Early charging`_). A counted epoch holds
no parked writes, so its count in ``go1`` is the count that it already had.

The flags share their group's clock gate. The group enable is set in every
cycle with a stamp or a pending increment of the stream, so a flag is stale
only over cycles in which its counter cannot rise, and at most four increments
are then in flight, which is inside the margin of six.

While the hold lasts, every later request of both ports waits, as for the other
hold causes, so a slow host on one stream also stalls the other streams. One
stream at two writes a cycle reaches the limit at a GO round trip of about
(1,018 - B - 12) / 2 cycles, where B is the stream's backlog in the banks and 12
covers the writes between stamping and the east edge. With a backlog of 64 that
is about 471 cycles, and after a long link stall with a backlog of 400 it is
about 300. At n of 3 or more, parking the writes that would be charged early
only delays the stall. Their bank fills and the bank-full cause then holds both
ports for every stream. The hold never breaks the fence rule, because only
writes that are still unobserved raise it.

We considered closing a full open epoch at n = 1 or 2 without a fence, so that
later writes join the next epoch and the tolerated round trip roughly doubles.
We did not take it. It uses more of the epoch ring, and it is a larger change
of the stamping rules after RTL freeze than one more hold term.

Same-sector signatures
~~~~~~~~~~~~~~~~~~~~~~

A write to a sector that an older, still unobserved write of its stream also
targets must not overtake it when a publish lies between them. Take a stream
that writes data D, then publishes flag F = 1, then writes F = 2 to the same
sector. F = 2 is in the epoch after the publish. If that epoch is active, F = 2
could leave while F = 1 still waits for D's GO and the grant, and the flag would
end at 1.

We call a publish an ordering point, and the requests between two ordering
points an order group. A fence is no ordering point, even when it closes an
epoch. The fabric gets order across a fence only by waiting for the fence's
completion before it sends the later write, and by then every write before the
fence has been observed. Writes of one group may be observed in any order, even
when the engine has put them into different epochs. Each tracker keeps this
state for the rule:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - field
     - contents
   * - ``sig_group``
     - buckets of the relaxed writes since the last ordering point
   * - ``sig_old``
     - buckets of the writes and publishes before it that may still be
       unobserved
   * - old depth
     - the epochs from the head up to the one that the last ordering point
       closed, 0 to 7

Buckets are a 4-bit hash of the sector address. Every relaxed write sets its
bucket in ``sig_group``. At a publish ``sig_old`` takes ``sig_old |
sig_group`` and the publish's own bucket, ``sig_group`` is cleared, and the
old depth becomes the stream's n before the publish. Each retirement lowers the
old depth by one.

Every write before the last ordering point is counted in one of the old
epochs, since an early charge moves a write to position 1 and never to a later
epoch than its own. No write after it is counted in an old epoch, because
writes are charged early to position 1 only while the old depth is 0 or 1 (see
`Early charging`_). So the signatures are cleared as follows:

* ``sig_old`` when a retirement takes the old depth to 0, and when the old
  depth is 1 or less and ``go0`` is zero after the cycle,
* ``sig_group`` when n is 2 or less, ``go1`` is zero after the cycle, and
  either ``go0`` is zero too or the old depth is 1.

The last two clears wait for a cycle in which no request of the stream is
stamped, and they take n and the old depth as they stand after that
cycle's retirement and before stamping. A clear that a stamp holds back comes
in a later cycle.

The publish F = 1 put its bucket into ``sig_old``, so F = 2 is hit, gets the
state HOLDHEAD and waits until its own epoch is the head. By then every older
epoch has retired, so F = 1 has been observed. A write that is not hit has no
unobserved write of its sector before the last ordering point, and none can come
later, so it may be READY or PARKED, be charged early or be counted in a slot
counter. Unrelated sectors
sometimes share a bucket, which costs only waiting. Writes of one group never
hit each other, so a group can take any number of writes to spread sectors
without filling the buckets that later writes of the group are tested against.

For example, stream 0 has n = 1 and sends W1(A), F, W2(A), with a slow GO.
The fence closes the head, and W2 joins the second as READY, so W2 can be
observed before W1. If a fence made later writes wait for the GOs before it,
one stream that fences behind a slow GO would fill the banks with waiting
writes and hold every other stream at the ports.

A hit write waits for the epochs up to the publish's own and for no later one.
A publish stamped at n = 1 leaves the old depth at 1, and hit writes go to the
second, which is the epoch right after the publish's even when a fence closed
it. A publish stamped at n of 2 or more opens the tail right after its own
epoch, and later fences join that tail until it becomes the second. Only a tail
closed at a full fence count can put an epoch between them.

Publishes and ownership
~~~~~~~~~~~~~~~~~~~~~~~

Ownership of a publish line is requested only when the publish's epoch is the
head. A publish that joins the head is stamped PUBOWN. One that joins a younger
epoch is stamped PUBWAIT and becomes PUBOWN when its epoch becomes the head.
A PUBOWN entry is eligible, and its pick sends an ownership request (opcode 2)
with the publish's tag, line and sector and moves the entry to PUBGRANT.

A grant is accepted when it names the head slot, the head holds a publish and
the head is not yet granted. The ordering engine releases the publish when the
head is granted and ``go0`` is 1, which means only the publish itself is
unobserved. Releases are issued one per cycle, round-robin over the streams. The
release moves the entry from PUBOWN or PUBGRANT to PUBREADY, and its pick sends
the publish write (opcode 1). A grant of the head's pending publish before its
ownership request is sent breaks the host contract, but the block takes it. If
the release then reaches the PUBOWN entry before its pick, the entry goes
straight to PUBREADY and the publish leaves without an ownership request. If
the pick comes first, the request is still sent.

The request is still early, because the grant normally arrives while the head's
other writes drain. We do not request in the second epoch. If two blocks publish
to lines A and B in opposite order, each could hold one grant while its older
epoch waits on the other, and neither would ever release. The same rule
deadlocks even one stream on one line. A stream that publishes line X twice
would send both requests, and if the host granted X to the second one first,
the head's publish could never get X. With requests at the head only, a held
grant never waits on another grant. The host never takes a grant back, and a
granted line is held until its publish write has left.

Fences
~~~~~~

A fence on a stream with one or two epochs closes the tail. A fence that arrives
while the tail is parked joins that tail instead and leaves it open. Only when
its own ID's count in the tail already stands at 255 does it close that tail,
without joining it, and become the first request of the next parked tail. A
stream therefore needs about 255 fences of one ID for each epoch to fill the
ring with fences alone, and only then is such a fence held, apart from the few
cycles in which a closed record waits for room in the ring's write queue. When
a parked tail that holds fences becomes the second epoch, it closes on
activation. A merged fence therefore also waits for the writes that joined its
tail after it, which is later than needed and never earlier. Like every fence,
it does not order same-sector writes (see `Same-sector signatures`_).

Retirement and fence completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The head retires when all of these hold:

* it is closed (n is 2 or more), ``go0`` is zero and no increment of it is
  pending,
* if it holds a publish, the publish has been released,
* the next record is valid when n is 4 or more,
* the fence-completion queue has room for one entry for each ID of the tracker
  whose fence count in the head is not zero.

One stream retires per cycle, round-robin. Eligibility is computed from each
cycle's register values and registered for the next cycle, and the stream that
retires in a cycle is left out of that computation. A stream therefore retires
at most every other cycle, and a head closed by a request stamped in cycle t
retires in cycle t+2 at the earliest. A registered eligibility cannot go stale,
because a closed head takes no new writes.

Retirement advances ``h``, decrements n and moves ``go1`` (with this cycle's
changes) into ``go0``. The new second's write count is loaded into ``go1``, from
the next record when n was 4 or more and from the parked tail record when n was
3. When the new second is counted, ``go1`` takes its count with this cycle's
changes instead, from ``gc2``, or from ``go2`` when the new second is the
counted tail or a closed epoch whose count has not yet left ``go2``. go1's full
flag is formed from the count that it takes. The counter that gave the count
is cleared with its flag and valid bit, so a request stamped into that epoch
in the same cycle counts in ``go1``. The closed counters move down one
position with the retirement (``gc3`` into ``gc2`` and so on), each with this
cycle's GOs. If the new second is the open tail and holds fences of either ID, it closes.
If the new position 2 is closed, a ring read is issued for it, and the next
record stays invalid until the read returns two cycles later.

A retirement pushes ``{ID, count}`` into the fence-completion queue (four
entries) for each ID of its tracker whose count is not zero, the tracker's own
ID first, so one retirement can push two entries. The queue sends up to two
completions a cycle, both from its oldest entry and lane 0 first. One
completion goes out for every fence, and each ID's completions keep the order
of its fences.

Entry states and wake-up
~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler holds a state for each of the 512 entries, with the entry's stream
and tag slot.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - state
     - meaning
     - leaves on
   * - FREE
     - no write
     - an entry event
   * - READY
     - eligible, a write (opcode 0)
     - its pick (to FREE)
   * - PARKED
     - waits until its epoch is active
     - a retirement that makes its slot the head or the second
   * - HOLDHEAD
     - waits until its epoch is the head
     - a retirement that makes its slot the head
   * - PUBWAIT
     - publish, waits until its epoch is the head
     - a retirement that makes its slot the head (to PUBOWN)
   * - PUBOWN
     - publish, eligible for its ownership request
     - its pick (to PUBGRANT) or a release (to PUBREADY)
   * - PUBGRANT
     - ownership requested, waits for the release
     - a release (to PUBREADY)
   * - PUBREADY
     - released, eligible for the publish write (opcode 1)
     - its pick (to FREE)

Each retirement broadcasts ``{stream, new head slot, second valid, second
slot}``, and each release broadcasts ``{stream}`` (see `Entry table`_). An entry event that
reaches the scheduler in the same cycle as a broadcast gets the broadcast's rule
before it is written. Without that rule, a write stamped PARKED in the cycle its
epoch activates would be written after the wake-up and never picked, and its
stream would deadlock. The rule covers the whole window only while events and
broadcasts pass the same number of register stages. An arriving event can be
picked in its arrival cycle, with the state that the broadcasts leave it in.

A pick's state change is written one cycle after the pick, and the entry is
masked from further picks until then. Broadcasts of that cycle still apply to
it, so an ownership request picked just as its release arrives leaves the entry
in PUBREADY, and the publish write follows.

Entry table
~~~~~~~~~~~

Each bank's table holds its 64 entries. An entry keeps its state (3 bits), its
tracker stream (6 bits) and its tag slot (3 bits) in flops, because every
broadcast is compared with all 512 entries in the cycle it arrives. Synthesized
on its own with the block's settings (``make unit``), the scheduler of release
1.3 takes 64,328 cells, about 125 an entry, and the present table 50,592 (run
r12). The changes are listed below in the order in which they were added, each
with the cells that it removed at that step. A change of the text redraws the
netlist by a percent or two either way, so the steps are approximate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - change
     - cells removed
     - reason
   * - pick by priority tree
     - 780
     - index and opcode flags come out of the tree
   * - one write path an entry
     - 7,872
     - at most one entry event a bank in a cycle
   * - release matched on the stream alone
     - 2,145
     - one publish at most can wait for a release in a stream
   * - slot alone read back for the tag
     - 2,939
     - the tag's stream comes from the metadata

Arrivals. The ordering engine stamps the two oldest requests of its queue, and
these can come from different ingress cycles, so the partner rule alone does
not keep them in distinct banks. The engine now stamps at most one entry event
(a write or a publish) a bank in a cycle. When the two oldest requests are
events for one bank, the younger waits one cycle, exactly as if it were held,
and every later request waits with it. Each bank then merges the two lanes into
one event, and each entry has one write path. With both ports writing
in every cycle the wait costs no input rate, because the queue's pairs are then
the ingress's pairs, which the partner rule keeps apart. A pair that straddles
two ingress cycles forms after a cycle that stamped one request, or when a
queue with a backlog meets an ingress row of one request. A clash stamps one
request and so restores the ingress's pairing. The pipeline
model lets the younger of any two events wait in this way, since it has no
banks, and a release check in it compares the broadcast's slot, which the RTL
no longer sends, with the entry's (model runs pipeline_bank_clash and
pipeline_release_wrong_epoch).

Broadcasts. A retirement is matched on the stream and the new head or second
slot, as before. A release is matched on the stream alone. A release is sent
only for its stream's head epoch, an epoch holds at most one publish because a
publish closes it, and a publish reaches PUBOWN only when its epoch becomes the
head. So in each stream at most one entry is in PUBOWN or PUBGRANT, and it
belongs to the released epoch. The release broadcast carries no slot.

Picks. Each bank finds the first eligible entry after the last pick, or failing
that the first eligible entry, with two trees of six levels. A tree node passes
on the lower half's result when that half has an eligible entry and the upper
half's otherwise, with one more index bit and the entry's ownership and publish
flags, so the grant's index and opcode leave the tree directly. The pick order
is the one release 1.3 gave. The backlog level and the parked count are formed
as before.

Tag. The link tag is ``{stream, slot}``. The table reads back only the slot of
the picked entry, and the egress takes the stream from the ID in the entry's
metadata word, which the bank reads for every pick, mapped to its tracker.

A worked example
~~~~~~~~~~~~~~~~

Stream 3 starts empty (n = 1, head slot 0) and sends W1, W2, a publish P, then
W3 and a fence F.

#. W1 and W2 join the head (``go0`` = 2, READY) and can leave at once.
#. P joins the head (``go0`` = 3) and closes it (n = 2, PUBOWN). Its pick sends
   the ownership request with tag ``{3, 0}``.
#. W3 joins the second, slot 1 (``go1`` = 1). It is READY unless it writes the
   sector of P, in which case it is HOLDHEAD.
#. F closes the second (its fence count is 1, n = 3).
#. The GOs of W1 and W2 bring ``go0`` to 1. The grant for ``{3, 0}`` arrives,
   the ordering engine releases P, and P leaves as opcode 1.
#. P's GO brings ``go0`` to zero and slot 0 retires. Slot 1 becomes the head
   and ``go0`` takes W3's count.
#. W3's GO brings ``go0`` to zero, slot 1 retires, and one completion for
   stream 3 goes out on a fence lane.

Stream IDs
~~~~~~~~~~

Stream IDs are six bits wide, and the engine has 40 trackers. An ID below 40
has a tracker of its own. An ID s from 40 to 63 is ordered on tracker s - 40,
together with ID s - 40, so IDs 0 to 23 share their trackers and IDs 24 to 39
do not. Sharing only adds ordering. The two IDs act as one stream for epochs,
publishes and signatures, so a fence or publish of one also orders the earlier
writes of the other.

Fences keep their own ID. Every record of trackers 0 to 23 holds a second fence
count for the upper ID, and each retirement sends the completions of each ID
under that ID. For example, ID 45 sends a write W and a fence, and then ID 5
sends a fence. W joins tracker 5's head, the first fence closes the head with an
upper fence count of 1, and the second closes the next epoch with an own count
of 1. The completion for 45 goes out after W is observed, and the one for 5
when the next epoch retires.

The stream field of a tag carries the tracker, so the link sees only trackers 0
to 39. We chose 40 after the first synthesis (see `Outline`_).

Model checking
~~~~~~~~~~~~~~

The message protocol and the ordering engine's pipeline are checked in Murphi
(``make model``, outside CI). The messages model treats every message that a
state does not expect as an error and checks ownership, data, order and
deadlock. The pipeline model runs stamping, the GO loop, retirement, the ring
prefetch with its write queue and the scheduler's wake-up cycle by cycle, with
only the stalls and bypasses stated here (the order hold, the in-flight event
rule, the next-record valid bit, the write-queue forwarding and the wait of an
entry event for its bank). It also keeps the signatures, the old depth, the
counted epochs and the full fence count, and checks same-sector order across
ordering points and that no write after a publish parks while the old depth
is 2 or more. The
models' sizes, what each leaves out, the runs and their counterexamples are
given in ``model/README.rst``. The models settled four rules stated above and
under `Units`_: the ownership request at the head, free same-sector order
across a fence, the registered retirement eligibility and the depth of
the arrival queue.

The RTL differs from the models in a few places. These are covered by the bench
runs and the ordering engine's assertions, not by the models:

* The RTL retires a stream and stamps a request of it in one cycle, retirement
  first. The pipeline model checks the stricter rule that a stream retires only
  in the cycle after one of its closings is stamped (test=window,
  test=random).
* The RTL's arrival queue has six entries, the arrival register included, and
  holds at three. The pipeline model keeps the arrival register apart from a
  queue of six and holds at one request left (overflow assertion in every run).
* An arriving event can be picked in its arrival cycle with the state the
  broadcasts leave it in. In the pipeline model such a pick uses the stamped
  state (test=window).
* The messages model's host grants only after an ownership request, so a
  release never reaches a PUBOWN entry there (test=ordering).
* The models have two streams on two trackers, so IDs that share a tracker are
  not modelled (test=fences, test=random).
* The pipeline model's GO counters have no limit, so the GO counter hold and
  the parking of writes that would be charged early to a full ``go1`` are not
  modelled (test=go_limit). They count a stamp at once, so the signature
  clears' wait for a cycle without a stamp is not modelled either
  (test=ordering).
* The pipeline model's fence count tops out at 1 in its full-count runs, not
  at 255 (test=limits).
* The pipeline model keeps a counter and a counted bit for each of its five
  slots. The RTL keeps the counted tail's count in ``go2`` and moves it into a
  closed counter by position when the tail closes, and the closed counters
  move down one position at each retirement. The counts are the same, and the
  move and the shift are checked by the ordering engine's assertions and the
  bench runs (test=fences, test=random).
* The messages model keeps the earlier signatures by position, which order
  more than the order groups do.

Units
-----

Data flows west to east. The positions are the floorplan's targets (see
`Floorplan`_).

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - module
     - job
     - placed
   * - ``termite_woc``
     - top, ports and unit wiring only
     -
   * - ``woc_ingress``
     - port registers, joint in-order queue, bank hash and partner rule, entry
       allocation, reservations, fence-completion output registers
     - west 20 um
   * - ``woc_write_xbar``
     - two lanes to eight banks, stage 1 register at mid die
     - channel
   * - ``woc_bank`` (x8)
     - data macro, metadata macro, write, read-command and read-data registers
     - four columns
   * - ``woc_read_xbar``
     - AND-OR merge at each bank column, then the spine to the egress
     - channel
   * - ``woc_sched``
     - entry table, wake-up, two picks a cycle, ownership requests, channel
       credits, parked flags
     - channel, east half
   * - ``woc_order``
     - arrival queue, stamping, GO counters, stream records, epoch ring with
       its write queues, grants, releases, fence-completion queue, host port
       registers
     - channel, east of the scheduler
   * - ``woc_egress``
     - east output registers, credit port registers
     - against the east pins
   * - ``woc_ahb``
     - AHB-Lite slave, configuration, status and event counters
     - channel, mid die
   * - ``woc_sram_64x256``, ``woc_rf_64x64``, ``woc_sram_256x32``
     - macro wrappers
     -
   * - ``woc_clock_gate``, ``woc_reset_sync``
     - cell wrappers
     -

The ingress feeds both ports into one joint queue of six requests, port 0 first
when both are accepted in one cycle, and takes up to the two oldest a cycle.
The older of the pair takes its hashed bank. The younger takes the partner bank
(bank XOR 1) when both hash alike. A write needs a free entry in its bank, and
a fence needs none. A request that cannot go holds itself and every younger one.

The ingress output register feeds the ordering engine's arrival queue, in which
the arrival register and four queue entries are merged into one in-order queue
of six requests. Each request's ID is mapped to its tracker on the way in, and
the two oldest entries are stamped, unless both are entry events for one bank
(see `Entry table`_). ``order_hold`` is registered and is set when three or
more requests remain after the cycle. The ingress sees it one
cycle later, so the worst case is two requests left just below the level, a row
that arrives and sets the hold, and the row that the ingress formed in that
same cycle, which fills the six entries exactly. The pipeline model showed that
four entries behind a separate arrival register, held at two, overflow in this
way.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 22 10 42

   * - macro
     - size (um)
     - count
     - use
   * - ``fakeram7_64x256`` (1RW)
     - 33.25 x 46.8
     - 8
     - one sector per entry, 64 entries a bank
   * - ``fakeregfile_64x64`` (1R1W)
     - 8.36 x 28.0
     - 8
     - the entry's metadata: line, sector, mask, stream and publish flag
   * - ``fakeram7_256x32`` (1RW)
     - 8.36 x 42.0
     - 2
     - the epoch ring, 40 trackers x 8 slots, even trackers in one macro and
       odd trackers in the other (160 of each macro's 256 words)

The metadata word is ``{6'b0, publish, stream[5:0], mask[7:0], sector[1:0],
line[40:0]}``, with the request's own ID in the stream field. A ring word is
``{5'b0, upper fcount[7:0], has_pub, fcount[7:0], wcount[9:0]}`` at address
``{tracker[5:1], slot}``, where the upper fence count belongs to the ID 40 above
the tracker. All macro pins lie on the macro's west edge on M4.

Bank access
~~~~~~~~~~~

A data macro has one port, so each bank does one access a cycle. Two rules keep
reads and writes apart without a write queue. First, the partner rule above
means no bank gets two writes in one cycle. Second, the ingress output register
sends every write's bank to the scheduler as a reservation three cycles before
the SRAM write, and the scheduler never picks a bank whose SRAM samples a write
in the cycle its read would sample. The register file has a separate read port,
so it follows the data macro without a rule of its own.

Ring access budget
~~~~~~~~~~~~~~~~~~

Each ring macro is asked for at most one prefetch read a cycle, because
retirement handles one stream a cycle. Closing records enter the macro's
two-entry write queue, up to two in one cycle when both lanes close tails of
streams of the same parity. Being single-ported, the macro does one access a
cycle, the read when there is one and otherwise the oldest queued write. A read
checks the write queue and takes a matching record from it, so a record that
has not reached the SRAM yet is still found. A closing that finds no room in its
macro's queue, counting both lanes of the cycle, is held.

The open tail's counts live in flops and reach the ring once, when the tail
closes behind a parked epoch. The record of position 2 is read one activation
ahead, so no retirement waits on a synchronous SRAM read in the cycle it needs
the count.

The kit ships no usable model for the 64x256 macro and the register file, so
the project supplies its own simulation models.

Latency budget
--------------

Cycle 0 is the cycle in which a request's valid and ready are both high at a
west port. The write leaves in the cycle in which its ``linkN_valid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - cycle
     - where
     - what happens
   * - 0
     - west pins
     - captured by the port register
   * - 1
     - ingress
     - the two oldest requests of the joint queue: bank hash, partner rule,
       entry allocation, into the ingress output register
   * - 2
     - spine, order, scheduler
     - write spine stage 1 register at mid die, order arrival register after a
       crossing of about 210 um, the scheduler registers the reservation
   * - 3
     - spine, order
     - bank write register, stamping into the event and broadcast registers
   * - 4
     - bank, scheduler
     - SRAM write at the end of the cycle. The arriving event bypasses the
       entry table, so the entry is eligible and can be picked in this cycle
   * - 5
     - bank
     - the pick register drives the SRAM address, sampled one edge after the
       write, and the bank read-command register
   * - 6
     - bank
     - SRAM output into the bank read-data register
   * - 7
     - read spine
     - column merge into spine stage 1 (per channel)
   * - 8
     - egress
     - spine stage 2 into the east output register, with opcode and tag slot
       from the scheduler's delay line and the tag stream from the metadata
   * - 9
     - east pins
     - ``linkN_valid`` high

An uncontended relaxed write therefore leaves in cycle 9, which is the limit
with no cycle to spare. The read path from the pick (cycle 4) to the east output
register (loaded at the end of cycle 8) is four cycles, two under the limit of
six. Every bank passes the same registers, so the bank latency is equal by
construction, and the far banks use the full length of each stage. An
uncontended write takes exactly 9 cycles through every bank, and the spread
over the banks is zero. An RTL assertion holds the four-cycle
pick-to-east path.

We do not equalize banks with programmable delay registers, as the trigger
receiver in *CMS Endcap Muon Trigger Sector Receiver Card, Preliminary Design
Considerations* (section Input synchronization logic) does for its inputs. A
wrong delay value, or one changed under traffic, would let two banks' data meet
on the AND-OR merge.

The longest one-cycle crossings were estimated on the planned 272 um die. They
are about 240 um from the pick register to bank column 0, about 230 um from
column 0 to the east output register, about 210 um from the ingress to the
ordering engine and about 180 um from the ingress to the scheduler. The
fence-completion lanes cross back from the ordering engine to the west output
registers in one cycle as well. The derived die is about 58 um wider, so these
crossings grow. In the first placement (run r02) every failing path after
repair lay inside the ingress, and no crossing failed.

Throughput
----------

Two sectors a cycle in and out need four bank accesses a cycle across eight
one-port banks. At most two writes sample the SRAMs in a cycle, in distinct
banks, so at least six banks are free of writes in every cycle. The scheduler
picks up to two reads a cycle from them, in distinct banks, one per channel and
each with a credit of its channel. On uniformly spread addresses each bank sees
a quarter of a write and a quarter of a read a cycle, half its capacity. So
neither port stalls on the banks, and out matches in whenever two eligible
entries lie in banks that are free.

The scheduler takes the two unreserved banks with the highest backlog level.
The level is a registered estimate of the entries a bank offers in the next
cycle, saturated at 15 (4 bits), and a bank reserved in the next cycle ranks one
above it. An earlier 2-bit level saturated at 3, so the scheduler could not
tell banks apart above three entries and the per-bank counts drifted under a
standing backlog. In the review runs a 64-cycle link stall at full input then
filled one bank to 64 entries (seed 35) and held the GPU ports. With the 4-bit
level, stalls of 64 and 80 cycles were clean on 40 seeds, and a 100-cycle stall
still held the input on one seed in 40 over 4,000 cycles. The compare starts
from the level registers and the reservation inputs, as before, and the wider
level adds about two gate levels to the bank order.

The argument has limits that the bench should respect:

* Every sector is written once and read once, so a bank sustains at most half a
  write a cycle on average. Traffic aimed at fewer than four banks runs slower
  and is held by the bank-full cause. Both ports writing one sector every
  cycle, for example, fills the two banks of one column, and a bank written in
  every cycle has no read slot until the ports are held. Writing the four
  sectors of one line in turn spreads over four banks and runs at full rate.
* Full rate on a channel needs the link to return a credit within the credit
  count (16 cycles after reset) of the pick that used it.
* Retirement handles one epoch a cycle for the whole block, so traffic that
  closes more than one epoch a cycle on average is eventually held.
* Ownership requests use channel slots, so the throughput figure is measured on
  relaxed traffic.

The workload run offers a write on both ports every cycle, to uniformly spread
addresses and streams, and returns each GO after a fixed delay. Its link keeps
every credit for the first 48 cycles and then returns at most one credit a
cycle on each channel, oldest first, so about 15 credits of a channel stay in
the link and each comes back some 16 cycles after its message. Over a window
of 4,000 cycles after a warm-up of 500 it prints ``FIGURE in_sectors_per_cycle``
and ``FIGURE out_sectors_per_cycle``. Both must be 2.0.

Warm-up and window
~~~~~~~~~~~~~~~~~~

With both ports accepting every cycle, two sectors come in and at most two go
out, so the backlog (entries written and not yet picked) never falls. It grows
by one for each lost pick and by two for each cycle without credits. A pick is
lost when fewer than two of the six banks free of writes hold an eligible
entry, and a lost pick is never made up. From an empty block the backlog
therefore stays near the number of picks lost so far, about ten entries, and a
run of writes to one bank column still costs picks: over seeds 1 to 20 a window
from empty lost 42 picks in sign-off's simulator (worst seed 1.9980 out, 4
seeds clean). This is listed as a weakness in the verification notes.

The figure is measured in the steady state of a busy link, which we define by
its backlog. The 48-cycle credit hold builds about 2 x 48 - 32 = 64 entries,
and the four-bit backlog level then keeps them spread over the banks, so that
two banks free of writes hold an entry in every cycle. No backlog makes a loss
impossible with random addresses, so the claim rests on runs: seeds 0 to 20
give 2.0000 in and out in both simulators, and an 80-cycle credit stall
(backlog about 128) holds the ports on none of 40 seeds. The hold must stay
short of a bank-full hold: with the earlier two-bit level, a 64-cycle stall
filled one bank on one seed. The warm-up of 500 cycles covers the hold and
many credit round trips after it, and the window of 4,000 cycles makes one
lost pick visible (1.99975 is printed as 1.9998).

The latency run prints ``FIGURE edge_latency_max_cycles`` (the
uncontended write, worst bank) and ``FIGURE bank_latency_spread_cycles``
(largest minus smallest edge latency over the eight banks, each write aimed at
its bank with the hash of the interface document). The bench asserts both
latencies, so the runs on the netlists measure them on the routed design too.

Back-pressure
-------------

``gpu0_req_ready`` and ``gpu1_req_ready`` are one registered signal. It is high
when the joint queue will hold no more than four requests after the cycle and
the block is not in reset, so the two requests that can still arrive always
fit. These are the only causes that hold a request:

#. a write whose bank has no free entry,
#. a publish that needs a ninth epoch,
#. a publish, or a fence at a full count, whose closed record finds no room in
   its ring macro's write queue,
#. a fence that would take its own ID's fence count in a parked tail past 255
   while its stream has eight epochs,
#. a write or publish that joins an epoch whose GO counter stood at 1,018 or
   more in the cycle before (see `GO counter limit`_),
#. the joint queue, in which a held request on either port holds the later
   requests of both ports.

Causes 2 to 5 are held in the ordering engine and reach the ingress through
``order_hold``. A slow GO, a slow grant or missing credits reach the ports only
through these causes, mostly the first. ``HOLD_CYCLES`` counts the cycles in
which ready is low outside reset.

Unexpected messages
-------------------

Every message that a state does not expect is dropped or taken in a defined way
and sets a sticky bit in ``STATUS``. A GO for tag ``{s, e}`` decrements ``go0``
when e is the head slot, ``go1`` when e is the next slot and n is 2 or more,
``go2`` when e is go2's slot and ``go2`` is valid, and the closed counter of
e's position when it is valid.
Within a cycle ``host1`` is applied after ``host0``.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - message and state
     - outcome
     - STATUS bit
   * - GO for an epoch that has no GO counter
     - dropped
     - ``BAD_GO``
   * - GO for an active or counted epoch whose counter is zero (no pending
       write)
     - dropped
     - ``BAD_GO``
   * - two GOs for one counter in one cycle with one count left
     - ``host0`` counts, ``host1`` is dropped
     - ``BAD_GO``
   * - grant for an epoch that is not the head, or a head with no publish
     - dropped
     - ``BAD_GRANT``
   * - grant for a head that is already granted
     - dropped
     - ``BAD_GRANT``
   * - GO or grant whose tag has a stream field of 40 or more, which names no
       tracker
     - dropped
     - ``BAD_GO`` or ``BAD_GRANT``
   * - request with the reserved attribute 3
     - taken as a relaxed write and counted in ``WRITES_IN``
     - ``BAD_ATTR``
   * - ``linkN_credit`` while the channel already holds its loaded credit count
     - dropped
     - ``CREDIT_OVF``
   * - GO for the head after its publish was released and before the publish
       left
     - counted, because it cannot be told from the publish's own GO. The head
       retires and its fences complete. The publish's own GO later finds no
       active epoch
     - ``BAD_GO``, one message late

The last case breaks the host contract, and the stream's ordering is not
guaranteed after it. The block cannot see it earlier, because the ordering
engine does not learn when a released publish leaves.

A host that keeps too many GOs of one epoch outstanding is not an unexpected
message. It holds the ports through the GO counter limit (see
`GO counter limit`_), and no count is lost.

Reset
-----

There is one clock domain and one reset, so a reset of the domain is a reset of
the whole block. ``rst_n`` is asynchronous at the pin and low active. It passes
two synchronizer flops (``woc_reset_sync``) and one more register in each unit.
ASAP7's scan flops have no asynchronous reset, so the assertion is synchronized
too. All control state resets synchronously. After reset every tracker is
empty, with n = 1 and head slot 0. Data registers have no reset, but their
valid bits do, so no pipeline has to be flushed. Every clock gate's enable
includes the reset, so gated state takes it too. SRAM contents are not reset
and are never read before they are written.

Counted in rising edges of ``clk``, the block is in reset from the third edge
after ``rst_n`` falls to the third edge after it rises. Those are the cycles in
which the units' reset registers are high.

* Registers take their reset values from the fourth edge after the fall, and
  the third edge after the rise is the last edge in reset.
* ``gpuN_req_ready`` is low in exactly the cycles of the reset, because its
  register looks at the synchronizer's output one cycle ahead. A request can be
  accepted in the first cycle out of reset.
* ``linkN_valid`` and ``fenceN_valid`` are low from the fourth edge after the
  fall. In the first cycle of the reset they can still carry a message that was
  already leaving.
* Host and credit inputs are ignored during the reset and taken from the first
  cycle out of reset. The credit counters reload ``LINK_CREDITS`` in the cycles
  after it, and a credit return in the reload cycle is ignored.
* An AHB transfer whose data phase falls in the reset waits with
  ``ahb_hreadyout`` low and completes in the first cycle out of reset.
* When ``rst_n`` changes close to an edge, each of these can come one edge
  later.

Before the third edge after the fall the block still runs. Whatever it accepts
or sends then is lost with the reset, as is everything in flight. ``rst_n`` is
shared with the link's transaction layer and the fabric port, so they drop the
same traffic and no message from before the reset reaches the block after it.
After reset every credit is with the block.

The minimum reset length is 8 cycles of ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycles
   * - the first synchronizer stage can miss the fall by one edge
     - 1
   * - two synchronizer stages and the unit reset register
     - 3
   * - the edge at which every register takes its reset value, gated registers
       included (the gate's latch takes the forced enable in the low phase
       before it)
     - 1
   * - the pin falls to the block held in reset
     - 5
   * - margin for the partners on ``rst_n``, whose synchronizers may be one
       stage deeper and add a port register before their last message reaches
       the block
     - 3
   * - minimum reset length
     - 8

The reset run applies the reset at this length in mid-traffic, from a random
start state, in each cycle of a request's pipeline and with an access in the
first cycle after it. There is no second clock, so no reset meets a transfer
between clocks.

Registers
---------

The AHB-Lite slave has zero wait states and always answers OKAY. Fields and the
rules for accesses that meet an event are given in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - address
     - name
     - access
     - reset value
   * - 0x000
     - ``ID``
     - RO
     - 0x574F4301
   * - 0x004
     - ``LINK_CREDITS``
     - RW
     - 0x00001010 (16 credits per channel)
   * - 0x008
     - ``PARK_THRESHOLD``
     - RW
     - 0x00000030 (48)
   * - 0x00C
     - ``STATUS``
     - W1C
     - 0x00000000
   * - 0x010
     - ``WRITES_IN``
     - RO
     - 0
   * - 0x014
     - ``WRITES_OUT``
     - RO
     - 0
   * - 0x018
     - ``FENCES_IN``
     - RO
     - 0
   * - 0x01C
     - ``FENCES_DONE``
     - RO
     - 0
   * - 0x020
     - ``OWN_REQUESTS``
     - RO
     - 0
   * - 0x024
     - ``GO_COUNT``
     - RO
     - 0
   * - 0x028
     - ``GRANT_COUNT``
     - RO
     - 0
   * - 0x02C
     - ``HOLD_CYCLES``
     - RO
     - 0

Clocking and test
-----------------

There is one clock, ``clk``, and no asynchronous clock.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - period
     - ``scan_en``
     - use
   * - ``func``
     - 1.0 ns
     - 0
     - functional operation at 1.0 GHz
   * - ``shift``
     - 10.0 ns
     - 1
     - scan shift at 100 MHz

``scan_en`` is held by case analysis in each mode. Setup is met at SS (0.63 V,
100 C) with 5% OCV and 30 ps of uncertainty, and hold at SS and FF with 8 ps.
SLVT is at most 35% of cells. ``rst_n`` is bounded to 1.0 ns from the pin to the
first synchronizer flop instead of getting a port budget.

Clock gates are ASAP7 ICG cells behind ``woc_clock_gate``, with their test
enable on ``scan_en`` so that every gate is open in shift mode. Each enable of
a register gate is ORed with the unit's reset. The table lists the gates that
the RTL instantiates.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - gated registers
     - enable, besides the reset
   * - bank write register, per bank
     - a write lane selects the bank
   * - bank read-command and read-data registers, per bank
     - a pick addresses the bank, or its read is under way
   * - scheduler entry table, per bank (64 entries)
     - an event, a broadcast or a pick that can change an entry of the bank
   * - GO counters and stream records, per group of streams
     - a stamp, GO, grant, release or retirement of a stream in the group
   * - east output registers, per channel
     - the delay line's valid
   * - AHB configuration registers
     - a write to the register
   * - data SRAM clock, per bank
     - the SRAM's ``ce`` (a write or a read of the bank)
   * - register file write clock, per bank
     - the register file's write enable
   * - register file read clock, per bank
     - the register file's read enable
   * - epoch ring SRAM clock, per ring
     - the ring's ``ce``

A macro spends the same energy on every clock edge whether it is enabled or
not (1.345 pJ per edge and clock pin in its Liberty view), so each macro clock
runs only in the cycles in which its enable is set. The gate's enable is the
same signal as the macro's enable pin, so a macro never sees an edge that its
enable would have ignored and the read data hold between reads as before. The
macro gates need no reset term because the macros hold no state that a reset
defines.

Synthesis adds gates of its own for enable registers. Where at least eight
register bits share one enable, their enable multiplexers give way to ICGs that
the enable drives, and a set may be split over gates of four or five bits.
These gates can sit behind a gate of the table above. Synthesis ties their test
enable low, and the scan swap in layout connects it to ``scan_en``, as for the
RTL's gates. Where a reset overrides a register's enable (the AHB credit
registers), the reset is part of the gate's enable, so the gate is open in
reset cycles.

A gated register's valid bit must still clear after its last data, so valid
bits sit outside the gates or the enable includes the current valid.

Full scan uses sixteen chains, ``scan_in[15:0]`` to ``scan_out[15:0]``,
stitched by location after the first global placement. In the RTL
``scan_out`` is tied to zero and ``scan_in`` is unused. The macros are not in
the chains.

The clock enters at the centre of the north edge and runs on a balanced trunk
to taps at the west port registers, the bank columns and the east port
registers. The target is that every port register on both edges sits within
30 ps of the mean clock arrival, because the port budgets are counted from that
mean. SRAM clock pins are balanced with the flops and get no tree of their own.
Each macro's clock gate sits beside the macro and is fed from the register tree
at the level at which its macro pin arrives nearest the register mean.

Power and area
--------------

Release 1.2 spent 182.7 mW of ``test=workload`` power at TT (run r08). 126.6 mW
of it were the macros, which spent all of their 73.6 mW of Liberty power in
their clock pins, and 53.0 mW the full-activity SRAM power that the limits add
to each macro. The standard cells took 56.1 mW (registers 24.0, logic 21.3,
clock network 10.8) in 138,804 synthesized cells. Release 1.3 takes three
levers, each judged on synthesis and then on a routed trial (run r10).

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - lever
     - what it removes
     - what it costs
   * - synthesis infers clock gates for enable sets of at least eight bits
     - 6,575 cells (enable multiplexers of 6,806 register bits) and 3.5 mW in
       the registers
     - 1,307 ICGs and 0.9 mW more in the clock network. Each gate's test
       enable is wired to ``scan_en`` in layout, so shift and the scan flush
       are unchanged
   * - every macro clock is gated by the macro's enable
     - 48.9 mW of macro clock power
     - 26 ICGs in the RTL, placed beside their macros as ICGx4 and fed like
       the SRAM buffers they replace. Macro pins arrive -10.4 to +38.2 ps
       from the register mean at SS in trial L8x
   * - synthesis may use the thin inverting cells (xp sizes of INV, NAND,
       NOR, AOI and OAI gates up to three inputs a leg)
     - 2.9 mW in the logic, because their inputs load the nets less
     - 3,283 more cells, 1,592 more hold buffers, and hold at FF after routing
       down to 3.0 ps in trial L8x

Together they bring the standard cells to 51.7 mW and the macros to 77.7 mW
(trial L8x). Neither target of the release is met: the standard cells stay
above 50.5 mW and synthesis above 111,000 cells. Most of the remaining cells are
the scheduler's per-entry compares and its logic, which only a new RTL of the
entry table would shrink.

Release 1.4 rebuilt the entry table (section Entry table, run r12) and meets the
power goal, with 121,487 synthesized cells. Release 1.5 measured the ordering
engine by field (run r14). Its 40 trackers' fields take 17,668 of its 36,507
cells at unit synthesis, about three cells a bit, and the stamping lanes with
the shared effective state 10,854. No design of the same state saved more than
the redraw of the netlist, and one broadcast channel for retirement and release
saved 1,657 cells in the block but moved the mutant draw below the bar, so the
RTL of release 1.4 stands. The cell goal needs less state in flops (signature
bits, fence counts or records), which changes the state table above and with it
the stamping rules or the ring's traffic.

Release 1.9 gives every tracker five closed counters beside ``go2``, each with a
valid bit, and a counted bit for the tail, so each tracker holds 56 more bits
and the 40 trackers 2,240 more flops (2,244 more registers at unit synthesis). Release 1.8 had grown the block from 124,713 to 130,359 synthesized
cells (run r21). A first RTL with a counter, counted bit and full flag for each
of the eight slots took the ordering engine from 43,993 to 72,242 cells at unit
synthesis, which would have put the block over the bar of 150,000 cells, so
the counts of closed epochs are kept by position and only fall. The ordering
engine then takes 58,179 cells at unit synthesis, and the block 142,787
synthesized cells (run r22). Unit synthesis of one logic in two spellings differed by about 1,300
cells, so the engine's figure is known to about that much.

Floorplan
---------

The outline is fixed in the floorplan settings (``DIE_AREA`` and ``CORE_AREA``)
at the die that the frozen netlist gave at 53% starting utilization: 321.246 x
201.420 um, with a core of 738 rows of 5,909 sites 1.08 um inside the die edge.
Until RTL freeze the outline was derived from the netlist's area. Utilization
is now a figure of each run, and the floorplan check holds the die to the
settings and to the locked die area.
Figures that a run measured name the run, and the others are targets.

Outline
~~~~~~~

The plan estimated about 50,000 cells. The first synthesis (run r01, at
``STREAMS`` = 64) gave 153,327 cells, of which 152,442 are logic cells without
buffers, above the sign-off bar of 150,000. About 26,000 of them are
inverters, one behind each register, because the only flop with a scan twin
(SDFH) has just an inverted output and synthesis keeps every register's
polarity. By unit, the scheduler takes about 63,000 cells for its 512-entry
table, with a broadcast compare and two write paths per entry, the ordering
engine about 53,000 for 64 trackers of about 130 bits each, and the ingress
about 17,000.

``STREAMS`` moves only the ordering engine, so we set it to 40. Synthesized
alone, the engine came to about 50,200 cells at 64 and about 33,600 at 40, so
the block should drop to about 136,000 logic cells. The synthesis of run r03,
at 40 streams and with the final scheduler, gave 136,755 logic cells.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - plan (um2)
     - r01 (um2)
   * - 8 data macros, 33.25 x 46.8 um
     - 12,449
     - 12,449
   * - 8 register files, 8.36 x 28.0 um
     - 1,873
     - 1,873
   * - 2 ring macros, 8.36 x 42.0 um
     - 702
     - 702
   * - standard cells
     - 9,000 (estimate)
     - 20,255
   * - total
     - 24,024
     - 35,279

On the netlist of r01 the floorplan stage gave a core of 328.2 x 204.9 um and a
die of 330.3 x 207.1 um (run r02, 53.0% at the floorplan), against the plan's
272 x 170 um. The height holds two macro rows of 46.8 um and a central channel
of about 111 um. From the west, the width holds the ingress zone of 20 um, four
bank columns at a pitch of 58 um, the ring macros one pitch past the last
column, and about 69 um east of them for the ordering engine, the egress and
the east port registers.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the scheduler change that picks the banks with the longest
backlog (run r03). The outline that 53% starting utilization gives on that
netlist is fixed from then on: a die of 321.2 x 201.4 um (64,704 um2) and a core
of 319.1 x 199.3 um, an aspect of 1.60, long west to east. A later RTL change
needs a reason from a report, a review or a failing test. Release 1.3 changed
the macro wrappers so that each macro clock passes a clock gate, because the
power report of release 1.2 put all of the macros' Liberty power in their clock
pins (run r09), and the change was reviewed (rows H1 and H2). Release 1.4
changed the scheduler's entry table, the ordering engine's stamping of two events
in one bank, the release broadcast and the egress tag, because the unit census
put the scheduler at 64,328 cells against the recovery goal (run r12), and the
change was reviewed before its RTL (rows I1 to I6).

Placement
~~~~~~~~~

Data flows west to east along the central channel. Both crossbars run in it as
spines on M4 and M6. By our estimate about 1,400 wires cross the channel at mid
die (two write lanes of about 330 bits and two read lanes of 320 bits, with the
control buses). The 111 um channel has about 4,000 horizontal tracks on M4 and
M6, against about 2,700 in the planned 75 um channel. Global route of the first
placement (run r02) had no overflow.

Bank 2k and bank 2k+1 are partners and form column k, with column 0 at the west.
The even bank sits against the north edge and the odd bank against the south
edge. Within a bank, from west to east, the macro script places the register
file, a logic strip 12 um wide and the data macro. Column k's register file
starts 20 + 58k um from the west die edge, and its data macro 20.36 um further
east, which leaves about 4.4 um before the next column. The data macro's pin
edge faces west onto the strip, and the register file is mirrored so its pins
face the same strip. South banks are flipped about the x axis. Every column's
tap into the spines has the same length, so the path from either row is the
same. Every macro has a keep-out of 1.08 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - macro
     - north row
     - south row
   * - data macro (``u_data``)
     - R0
     - MX
   * - register file (``u_meta``)
     - MY
     - R180
   * - ring macro
     - R0 (``u_ring_even``)
     - MX (``u_ring_odd``)

The ring macros close the north and south rows at x = 252 um, with their pins
facing west toward the ordering engine. The logic has no placement regions. The
data flow should pull the write spine's stage 1 register to mid die (x about
165 um), the ingress into the west 20 um beside its pins, the scheduler into the
channel in the east half, the ordering engine east of it near the host inputs,
and the egress registers against the east pins. The register block and the
reset synchronizer belong in the channel at mid die, and the north pins reach
them on M5 and M7, which pass over the macros.

Pins
~~~~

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
   * - south
     -
     - 0
     -

West and east pins are spread evenly from 2 um inside one corner to 2 um inside
the other, and north pins over the middle 70% of the edge, with 60 pins on each
side of ``clk``, which puts it between bits 21 and 22 of ``ahb_hwdata``.
The ``gpuN`` and ``linkN`` ports follow the order of their port tables in the
interface document, lowest bit first. The fence and host groups are in
alphabetical order of their signals, and the pin-order file written by the pin
stage gives every pin's edge, layer and position. The layers alternate from pin
to pin. On the west edge 648 pins over 203 um is one pin about every
0.63 um on each layer, which is about 13 tracks of M4 and 10 of M6.

Power grid
~~~~~~~~~~

Signals route on M2 to M7, and M1 holds the cell rails and pins. The grid is
built by ``flow/pdn.tcl`` from these straps, each pair of neighbouring layers
joined by its own via arrays:

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - purpose
   * - M1, M2
     - horizontal rails
     - 0.018
     - 0.27 (row)
     - standard cell supply
   * - M5
     - vertical
     - 0.12
     - 5.4
     - rails up to the upper grid
   * - M5 over macros
     - vertical
     - 0.12
     - 1.35
     - macro M4 supply pins up to M6
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - under each M8 strap
   * - M7
     - vertical
     - 0.288
     - 5.4
     - M6 up to M8
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 21.6
     - mesh, and the block's ``VDD`` and ``VSS`` pins

A stack from M5 straight to M8 would leave an M6 pad across the M6 tracks at
every crossing, which breaks the M6 width rule, so the M6 straps lie under the
M8 straps and every via array joins two neighbouring layers. The V5 to V7
arrays use a 78 nm cut pitch and the V8 arrays 114 nm, because the default
pitch breaks the kit's cut spacing. The M6 and M7 widths avoid the even
multiples of 64 nm that the deck forbids on those layers.

The macro straps follow from the macros' supply pins. A register file's
``VDD`` and ``VSS`` pins are M4 bars 8.17 um long at a 1.536 um pitch across the
whole macro. With the core's 5.4 um M5 pitch only one or two straps crossed
each bar, so a register file's current entered through one or two V4 arrays
and its drop was 4% of the supply (run r04). At 1.35 um six straps cross each
bar. The M7 pitch was halved to 5.4 um at the same time, which took the
flow's own drop estimate from 13.2 to 11.8 mV at its worst point (run r04).

The static IR-drop limit is 2% per rail, judged by the sign-off command at the
M9 pins with the macro powers and the cell activity of the workload run.

Hand-off views
--------------

The Makefile builds the views that chip integration takes:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - the routed block merged with the kit's cell and macro layouts
   * - LEF
     - the abstract for the GPU top, with pins, obstructions and the M9 supply
       straps
   * - Liberty
     - the timing model of the block's ports
   * - netlist
     - the routed Verilog netlist with scan stitched
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes

The pin order and the measured bank and edge-to-edge latencies go with them.
Timing through the macros, the IR drop and every figure that rests on the
abstract, typical-only SRAM views are estimates.
