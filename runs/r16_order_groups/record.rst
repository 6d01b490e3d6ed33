r16: order-group signatures, the full fence count and the input counters
========================================================================

Release 1.5 (run r15) held every stream at the ports behind one stream that fences often under a
slow GO, held every stream behind a fence whose count was full in a parked tail, and counted
requests that waited in the joint queue late in ``WRITES_IN``, ``FENCES_IN`` and
``STATUS.BAD_ATTR``. This run changed the stamping rules and the ingress pulses, and built three
layouts of the RTL as it went, two of them timed and measured for power by the sign-off command
in folders of their own. The release run of the result is r17.

Causes
------

The hit test of a write used the engine's positions: ``sig_head`` for position 0 and ``sig_rest``
for every write at position 1 or beyond. Every parked or charged-early write set a bucket in
``sig_rest``, which was cleared only at n of 2 or less with ``go1`` zero, and which ``sig_head``
inherited at each retirement. A stream that writes spread sectors set all 16 buckets within a
few dozen writes, so under steady traffic every later write was hit, none was charged early, and
the banks filled with its parked writes. The bench phase that now covers it failed on release
1.5 with::

    BENCH ERROR ... spread sectors: 64 of 64 writes of stream 26 into banks past the park
    threshold, with no hit, were not charged early (first id 8862 to bank 6, accepted in cycle
    8006 behind 52 waiting writes of the stream)

A fence that would take its own ID's count in a parked tail past 255 was held even with free
epoch slots (``ready low for 340 of 600 cycles while stream 28 took 300 fences in a parked
tail, stream 29 took 260 writes``). The ingress formed its event pulses when a request left the
joint queue (``WRITES_IN reads 145 with 150 writes accepted, 40 cycles after the last, while a
write is held for bank 5``).

Design
------

The guarantee keeps same-sector order across an ordering point, which is a publish or a fence
stamped at n of 1 or 2. A merged fence, a tail that closes on activation and a tail closed at a
full fence count are no ordering points, as the specification already said of merged fences.
Each tracker keeps ``sig_old`` for the writes before its last ordering point, ``sig_group`` for
those since, the old depth (the epochs up to the one that point closed) and an early flag. A write
is hit only by ``sig_old``, so writes of one group never hit each other (specification,
Same-sector signatures). A fence at a full count closes the tail as a publish would, without
joining it, and opens the next tail, so it is held only at eight epochs or for a moment while its
record waits for the ring's write queue. The ingress counts at the port register.

The pipeline model was changed to the new rules and run (``model/README.rst``). A reviewer with
no part in the change read the specification and the RTL (review rows K1 to K6 in
``doc/design_review.rst``). K1 was a fault: a write stamped on lane 1 behind a fence at n = 2 in
the same cycle lost its bucket to the group clear, so a later write to its sector could pass it
across a publish. The clears now wait for a cycle without a stamp of the stream.

Before the bench was changed, the twelve runs and random seeds 3 to 24 were run with a copy of
the reference model that took each request's order group from the engine's stamps, through the
design's hierarchy, and failed any same-sector pair of two groups observed out of order. Every
version of the RTL below passed it. That copy is not in the repository, because the bench may
not reach inside the design.

RTL versions
------------

Unit synthesis of ``woc_order`` with the block's settings (``make unit UNIT=woc_order``). The
synthesis program reports a clock it cannot reach and then aims at what it can, so the estimate
moves by tens of picoseconds between versions of about the same logic.

================================================= ======== ========= ==============
Version                                           Cells    Registers Estimate WNS
================================================= ======== ========= ==============
Release 1.5                                       36,507   6,511     -108.7 ps
Signatures by group, clears after stamping        38,064   6,831     -357.9 ps
Clear terms read before stamping                  38,040   6,831     -137.5 ps
Any stamped write blocks the group clear (K1)     37,946   6,831     -167.6 ps
Binary old depth                                  36,981   6,671     -201.3 ps
Clears in cycles without a stamp (released)       39,070   6,671     -39.7 ps
================================================= ======== ========= ==============

The first version took the clear terms from the state after both lanes, and synthesis gave up on
the clock (-533.7 ps at the signature bits). Reading them before stamping moved the longest path
back to the arrival queue. The old depth as a seven-bit count of flags had 320 registers with
no clock gate of their own, and three bits save 160 of them.

Layouts
-------

Each layout was built from synthesis to the final DEF with ``make finish`` in a build folder of
its own. Two were timed with ``signoff run ... --only power,slack`` (the first also with
``electrical``) in their own ``--out``.

============================== ============ ============ ============ ============
Figure                         Release 1.5  First        K1 fixed     Released
                               (r15)        version      (28e87d8)    (c0b5f64)
============================== ============ ============ ============ ============
Synthesized cells, macros      121,505      124,661      124,114      123,363
in                                                                    
Setup after routing, flow      n/a          +21.5 ps     +14.4 ps     +10.9 ps
Setup WNS, sign-off slack      +39.2 ps     +29.3 ps     not run      +28.8 ps
Hold WNS, sign-off slack       +6.9 ps      +7.5 ps      not run      +4.5 ps
power_mw (TT, test=workload)   127.46       129.03       not run      127.46
============================== ============ ============ ============ ============

The power of the first version was 1.57 mW above release 1.5 and 0.83 mW over the goal of
128.2 mW. Its instance table puts 30.63 mW in cells outside the units (clock tree, port buffers
and hold cells) and 6.38 mW in the ordering engine. The released version has 29.48 and 6.24 mW
there and meets the goal again with 127.46 mW, so most of the difference came from the
layout's clock and buffer cells rather than from the new state.

Not run
-------

The clocks, IR, DRC and LVS checks ran only in r17. The second layout was judged by the flow's
own figures alone.

``layout.png`` is the released version's layout without its wires, drawn by ``make finish``.
