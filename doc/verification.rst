Verification status
===================

The block is verified by the top-level testbench (``tb/``), written from the specification by an
engineer who did not write the RTL, by the Murphi models of the ordering protocol (``model/``),
and by the sign-off command's function and logic checks. This page lists what was run and what
is still weak. Figures name the run that made them (see ``runs/``).

Testbench
---------

The bench has twelve runs, together about 27 s of RTL simulation in sign-off's simulator, of which
the go_limit run takes 14 s. Its scoreboard checks at the ports that nothing is lost or duplicated,
the publish and fence rules, same-sector order across publishes, credits, reset behaviour and the
register file. The reference model in ``tb/woc_ref_model.sv`` holds the epoch rules, so a legal
early departure is told from an illegal one. It numbers each stream's order groups by its publishes
alone, so two writes to one sector with only fences between them may be observed in either order,
whatever slots they carry. Release 1.9 counts every epoch at position 2 or more that a publish
stamped at n of 2 to 7 opens, or that a fence at a full count opens when it closes a counted tail,
in a GO counter of its own (specification, Epochs), so several such counted epochs can be at the
link at once. Besides the two active epochs the model lets the counted epochs be there, and it
recognizes them as the slots whose writes all follow a publish that the host has not observed
while every other slot holds only writes up to that publish. A counted epoch that a fence at a
full count opens can still be at position 2 after the publish has left, so the model keeps a
publish in view until its GO. Up to release 1.8 the model allowed one such slot, the epoch that
``go2`` counted, behind a publish that had not left.

=================== =========================================================================
Run                 What it drives
=================== =========================================================================
test=workload       both ports a relaxed write every cycle, the link holding its credits for the
                    first 48 cycles; prints in and out sectors a cycle
test=link_stall     full input, then no credits for 80 cycles; ready must stay high (seed 9)
test=latency        one write hashed to each bank from each port; prints edge latency, bank
                    spread and a ``LATENCY`` line for each bank
test=ordering       publish and fence mixes, slow and reordered GO, early and late grants,
                    cross-port order, same-sector writes across epochs, group buckets across
                    a lane 1 write beside a fence, 128-write epochs behind one and two
                    publishes, a write counted in ``go2``, a publish stamped as the head's
                    count reaches zero and a group clear across a retirement
test=fences         more fences than the ring holds behind slow GO, a fence-heavy stream beside
                    a relaxed one, aliased IDs (for example 21 and 61) with fences, early
                    charging of spread-sector writes behind two closing fences, two closing
                    fences behind a 700-cycle GO beside every other tracker (at 70% and at
                    full rate), a publish and a fence behind a 700-cycle GO and grant, a
                    publish behind two fences and a 700-cycle GO against the same traffic
                    without the fences, two publishes behind one fence with eight writes
                    between them, and two publishes and a fence at a full count behind one
                    fence and a 1,000-cycle GO, each against the same traffic without the
                    fence
test=limits         full banks, zero credits, publishes on same-parity streams every cycle,
                    ready toggling, a hot line, each bank filled half from each port, 300
                    fences in one parked tail below eight epochs and at eight, retirements
                    at five epochs on every tracker
test=reset          reset in mid-traffic, at the minimum length, repeated, with an access on
                    every port in the first cycle after it
test=ahb            every register, write-one-to-clear, counters, bus wait states, error bits,
                    counters and ``BAD_ATTR`` for requests waiting behind a held write
test=window         a write stamped parked in the cycle its epoch is activated, at each offset,
                    a publish with a write of its stream stamped around the retirement
                    that makes a counted epoch the second, group buckets across that
                    retirement, and two GOs for the first write of a counted tail, on every
                    tracker
test=random (x2)    random mixes of everything, seeds 1 and 2
test=go_limit       five epochs filled past the GO counter's limit from both ports, then a
                    fence and the GOs, a counted tail behind two publishes filled past
                    the limit of ``go2``, a second epoch of 520 writes on every tracker, and
                    on every tracker 128 writes parked behind a second epoch at the limit
=================== =========================================================================

The latency run prints one line per bank, for example
``LATENCY bank=3 edge_cycles=9 pick_to_east_cycles=4``, so that the gate-level logs give a table
by bank. The edge latency is the slower of the two ports. The pick is not visible at the ports, so
the pick-to-east figure is derived from port timing: the edge latency less the four cycles from
acceptance to the earliest pick (specification, Latency budget) and less the cycle in which the
east output register drives the pins. A write that is picked late would therefore show up as a
longer pick-to-east path.

The limits run also fills each bank in turn with the link closed (``LINK_CREDITS`` of zero): 32
writes from port 0 and then 32 from port 1, one a cycle, so the partner rule never applies. Ready
must stay high for all 64, and a 65th write to the bank, followed by writes to other banks, must
then bring ready low and keep it low until credits return. A port whose bank hash differed from
the interface document would leave room in the bank, and ready would stay high.

Three limits phases send 300 fences of one stream, one a cycle, into its parked tail with its GOs
or grants held. With two closed epochs the 256th fence closes the tail and starts the next one, so
ready must stay high while port 1 offers a relaxed write of another stream in each of 600 cycles.
The head's GO must then complete one fence and the second epoch's GO the other 301. This phase
runs for ID 28 and again for ID 44, which shares tracker 4 with ID 4 and counts in the tail's
upper fence count. Behind seven
publishes the stream has eight epochs, and the 256th fence must bring ready low within 20 cycles
and keep it low for 200, until the grants come back, with no low cycle before it.

The fences run has two early-charging phases at the reset registers. A stream closes two epochs
with fences, gets no GO for the whole window and then writes random sectors, one request a cycle on
port 0, while port 1 sends relaxed writes of other trackers. In the first phase it sends only
writes for 600 cycles. In the second, 30% of its requests are fences, which join the parked tail,
its GOs are due 700 cycles after each write, and the window of 650 cycles ends before the first of
them. The stream sends no publish, so none of its writes is hit, and the parked tail must stop at
exactly 64 writes. Every write of the stream whose bank already held at least 48 of its waiting
writes eight cycles earlier, or that follows the tail's 64th parked write, must leave within 40
cycles with the slot of position 1. No retirement falls in the window, so the bench takes the
writes still unsent at its end as the parked ones. The stream's writes all come from port 0, which
keeps its hashed bank, so the bench's count of them is exact. Ready may be low only while the bench
counts at least 54 unsent writes in some bank, the only listed cause that such traffic can meet. In
the four-state simulator the two phases park 64 writes and charge 536 of 600 and 389 of 453 early,
and the fullest bank holds 20 and 19 unsent writes (21 and 19 in sign-off's two-state simulator),
so the tail's cap comes first in every bank. On the RTL without the cap the tail takes 384 and 385
writes, and both phases fail.

Two phases of the fences run let a slow GO run its course. A stream drawn from trackers 0 to 39
sends, one request a cycle on port 0, eight relaxed writes to buckets 0 to 7, a fence, a write
to bucket 8 and a second fence, so it has three epochs. It then sends a relaxed write to a
random sector in about 70% of the cycles for 6,000 cycles, and in the second phase in every
cycle for 2,000. From the first cycle port 1 sends a relaxed write of one of the other 39
trackers in every cycle. The stream's GOs come 700 cycles after each write leaves and those of
the others 1 to 20 cycles after, and every credit comes back 1 to 6 cycles after its message.
The sources then stop and the block drains. No later write of the stream is hit, so its parked
tail stops at 64 writes and the rest are charged early, and the ports must not be held in any
cycle (ready low while a port offers a request). The phase prints the held cycles, the stream's
writes that left with the slot of the write between the fences (charged early) and those that
waited more than 600 cycles. At full rate the stream keeps about 700 writes in flight, so a
second epoch that took a parked tail of 384 writes would reach the GO counter's limit of 1,018.

The third slow phase drives a publish. The stream writes to a sector of bucket 0 and to a
sector S of bucket 3, publishes to S and fences, so it has three epochs with an old depth of 1.
Its GOs and the grant come 700 cycles after their message, and port 0 then sends its relaxed
writes to random sectors in about 70% of the cycles, with a write to S every 250 cycles, for
2,500 cycles. Port 1, the other GOs and the credits are as above. Every write of the stream is
charged early into the second, the hit writes of buckets 0 and 3 as HOLDHEAD, until the
publish's epoch retires in about cycle 1,425 of the window. The ports must never be held, and
every write to S must leave after the publish's GO, which the phase checks besides the reference
model.

=========================== =========== ========================== ====== ====== ======= =========
Phase                       RTL         simulator                  stream held   charged waited
                                                                          cycles early   over 600
=========================== =========== ========================== ====== ====== ======= =========
two fences, 70%             release 1.6 four-state                 16     324    54      391
two fences, 70%             fence rule  four-state                 33     0      102     125
two fences, 70%             release 1.7 four-state                 39     0      430     64
two fences, 70%             release 1.7 sign-off's two-state       38     0      430     64
two fences, 70%             release 1.8 four-state                 39     0      449     64
two fences, 70%             release 1.8 sign-off's two-state       39     0      432     64
two fences, full rate       fence rule  four-state                 35     81     320     241
two fences, full rate       release 1.7 four-state                 7      0      645     64
two fences, full rate       release 1.7 sign-off's two-state       26     0      643     64
two fences, full rate       release 1.8 four-state                 4      0      642     64
two fences, full rate       release 1.8 sign-off's two-state       17     0      644     64
publish and fence           fence rule  four-state                 20     514
publish and fence           release 1.7 four-state                 33     0
publish and fence           release 1.7 sign-off's two-state       7      0
publish and fence           release 1.8 four-state                 4      0
publish and fence           release 1.8 sign-off's two-state       19     0
=========================== =========== ========================== ====== ====== ======= =========

The fence rule is the RTL in which only a publish orders same-sector writes, without early
charging at an old depth of 1 and without the cap of 64. There the second epoch of the full-rate
phase takes a parked tail of about 384 writes and should reach the GO counter's limit, and the
hit writes of the publish phase park behind the fence until they fill the banks. The bench does
not print which cause held the ports. On release 1.7 the
publish phase charges 1,459 of its 1,519 other writes within 40 cycles, and on release 1.8 1,415
of 1,535. The stream is drawn from
the bench's random sequence, which the earlier phases advance differently on each design. With
the 70% phase alone, seeds 1 to 4 held the ports for 269 to 408 cycles on release 1.6 and seeds 1
to 8 held them in none on the fence rule.

A copy of the release 1.7 RTL that stamps a hit write charged early as READY fails the publish
phase in the reference model, with writes to S that leave before the publish's GO, and in the
phase's own check once the bench's error limit is lifted.

The fourth slow phase puts the publish behind two fences. Port 0 sends, one request a cycle,
eight relaxed writes of the stream to buckets 0 to 7, a fence, a write to bucket 8, a fence and a
publish P to a sector S of bucket 9, so P is stamped at n = 3, the old depth becomes 3 and the new
tail takes ``go2``. From the next cycle port 0 writes random sectors of the stream in about 70% of
the cycles, with a write to S every 300 requests, and port 1 writes the other 39 trackers in every
cycle, for 6,000 cycles. The stream's GOs come 700 cycles after each write leaves, the others 1 to
20 cycles after, grants 1 to 30 cycles after the ownership request and credits 1 to 6 cycles
after their message, with the reset registers. The phase runs first as a control without the
fences, with an idle cycle in place of each, so P joins the head and asks for ownership at once.
The later requests of both runs are drawn in advance from one saved state of the bench's random
sequence, so the two runs offer the same requests, and the GOs of the stream are brought forward
after the window so that the drain is short. The phase fails when:

* the fence run holds the ports (ready low while a port offers a request) for more cycles than
  the control plus the cycles by which its P leaves later,
* its P leaves more than 53 cycles after the control's,
* a later write of the stream outside buckets 0 to 9, accepted in the window, waits more than
  400 cycles from its acceptance to the link in the fence run,
* a write to S leaves before P's GO in either run.

The 53 cycles are what the fence run adds after the last GO ahead of P, as the specification
describes it under Retirement and fence completion and Publishes and ownership: two retirements
two cycles apart (5), the retirement broadcast that makes P PUBOWN (2), the ownership request's
pick and its path to the pins (6), the host's grant (at most 30 in this phase), the grant's host
register before the release (2), and 8 cycles for picks that wait behind other entries. A write
that is eligible at once waits only for picks. When P's epoch retires, the hit writes wake and can
fill every bank with eligible entries, and a bank then gets about one pick in four cycles, so a
write behind the other 63 entries of its bank waits about 256 cycles. A parked write waits for
the 700-cycle GOs of the epochs ahead of P. The limit of 400 cycles lies between the two. Ready
falls when the joint queue holds more than four requests, so a write accepted up to four cycles
before a held cycle may wait in the queue for an entry of a full bank. Those writes are left to
the count of held cycles.

On release 1.8 the fence run holds the ports for exactly as many more cycles than the control as
its P leaves later, in every seed, because the hold ends when the hit writes wake after P's GO.
The phase's check of the held cycles therefore has no margin.

======= ====== ====== ================ ================ ============ ==========
RTL     seed   stream held cycles      P leaves         fence run's  writes over
                      (control, fence) (control, fence) ownership    400 cycles
                                                        request
======= ====== ====== ================ ================ ============ ==========
1.8     0      2      403, 415         732, 744         732          0
1.8     1      19     387, 407         729, 749         732          0
1.8     2      10     378, 399         729, 750         730          0
1.8     3      38     484, 514         733, 763         733          0
1.8     4      29     541, 576         728, 763         731          0
1.7     0      33     436, 1,302       731, 1,660       1,421        22
1.7     1      12     456, 1,274       729, 1,605       1,440        20
1.7     2      9      443, 1,316       732, 1,621       1,442        30
1.7     3      38     484, 1,402       733, 1,656       1,424        23
1.7     4      25     470, 1,324       728, 1,595       1,437        26
======= ====== ====== ================ ================ ============ ==========

Cycles count from the first directed request, in the four-state simulator, and the control's
ownership request leaves in cycle 21 to 27. On release 1.8 the longest wait of a later write
outside buckets 0 to 9 was 241 to 289 cycles, the same in both runs of each seed. Release 1.7
fails the phase in every seed, because P leaves 867 to 929 cycles after the control's and 20 to
30 later writes wait longer than 400 cycles, up to 1,430. Its check of the held cycles passes,
because P's delay allows for them. In sign-off's two-state simulator release 1.8 draws stream 4
for seed 0 and holds the ports for 382 and 402 cycles, P leaves in cycles 730 and 750, and no
write waits over 400 cycles. The check of the held cycles fails on a copy of release 1.8 whose
writes into go2's epoch park when they are not hit (533 held cycles with the fences against 436
without, and P 96 cycles later), and a copy whose hit writes into go2's epoch are READY fails the
check of writes to S and the reference model.

The fifth slow phase sends two publishes behind one fence. Port 0 sends, one request a cycle,
eight relaxed writes of the stream to bucket 0, a fence, a publish P1 to a sector of bucket 1,
eight writes to bucket 2 and a publish P2 to another sector S of bucket 1. P1 is stamped at n = 2
and its new tail is counted, so the eight writes leave at once. P2 joins that counted tail at
n = 3, closes it and opens another counted tail, so the later writes are counted at once too
(specification, Early charging). The later traffic, the host and the control (an idle cycle in
place of the fence, so that P1 joins the head) are those of the fourth phase, with a window of
1,200 cycles. P1's ownership request leaves once its epoch is the head. The phase fails when:

* the control holds the ports for more than 10 cycles,
* the fence run holds the ports for more than the control's held cycles plus the cycles by which
  its P1 leaves later, counted up to 51,
* its P1 leaves more than 51 cycles after the control's,
* more later writes of the stream outside buckets 0 to 2, accepted in the window, wait over 300
  cycles from acceptance to the link in the fence run than in the control, or the longest of
  them waits more than 16 cycles longer than the control's longest,
* a write to S leaves before P2's GO in either run.

The 51 cycles are those of the fourth phase's bound with one retirement (3) in place of two. The
16 cycles allow four cycles for each message that one run can send in a different cycle from
the other within the window (the ownership requests and writes of P1 and P2), because a busy
bank gets about one pick in four cycles.

Release 1.8 gave this phase's second tail no counter. Its writes parked until the retirement that
made P1's epoch the head handed ``go2`` to them, and the phase then bounded their wait and the
held cycles from P1's ownership request (300 cycles each). Under those checks release 1.8 passed
seeds 0 to 4 in the four-state simulator, with 82 to 225 held cycles in the fence run, and a copy
without the hand-over failed. Release 1.9 counts both tails and has no hand-over. Its later writes
wait no longer than in the control, and the phase now compares them with the control from their
acceptance, as the fourth phase does.

============== ====== ====== ============ ============ ============ ============
RTL            seed   stream held cycles  P1 leaves    writes over  longest wait
                             (control,    (control,    300 cycles   (control,
                             fence)       fence)       (control,    fence)
                                                       fence)
============== ====== ====== ============ ============ ============ ============
1.8            0      0      0, 163       728, 877     0, 301       17, 741
1.8            1      13     0, 82        732, 930     0, 319       19, 735
1.8            2      39     0, 121       727, 894     0, 305       18, 742
1.8            3      28     0, 55        730, 986     0, 352       22, 732
1.8            4      29     0, 134       728, 922     0, 309       25, 738
1.9            0      22     0, 0         737, 765     0, 0         21, 21
1.9            1      32     0, 0         728, 767     0, 0         17, 17
1.9            2      16     0, 0         728, 755     0, 0         24, 24
1.9            3      35     0, 0         729, 757     0, 0         20, 20
1.9            4      29     0, 0         728, 759     0, 0         25, 20
============== ====== ====== ============ ============ ============ ============

The rows are from sign-off's two-state simulator. Seed 0 is the bench's own run, and seeds 1 to 4
are test=fences with ``+seed``. Release 1.8 fails every seed, on the writes'
wait (301 to 352 of 583 to 647 later writes wait over 300 cycles), on P1's delay (149 to 256
cycles against 51) and on the held cycles (55 to 163 against at most 51). Release 1.9 passes
every seed. Its P1 leaves 27 to 39 cycles after the control's, which is the ownership round trip
of the bound, and the fence changes no later write's wait by more than the control's own spread.

Two more phases of the fences run follow the two cases in which release 1.8 still let one
stream's fence hold the others. Stream a is drawn from IDs 0 to 39 and is the only stream on port
0. Port 1 sends a relaxed write of one of the other 39 trackers in every cycle from cycle 0, to a
random line and sector. After its directed requests port 0 offers a relaxed write of a in 70% of
the cycles up to cycle 999, to random lines and sectors, and nothing after that. The GOs of a come
1,000 cycles after each write leaves, the others 1 to 20 cycles after, grants 1 to 30 cycles after
the ownership request and credits 1 to 6 cycles after their message, with the register values
after reset. Each case runs for 4,000 cycles, first as a control with an idle cycle in place of
the fence and then with it, from one saved state of the random sequence, and then drains.

======================= ==========================================================================
Case                    Directed requests of port 0 (cycles from the first request)
======================= ==========================================================================
two publishes behind    eight writes of a to bucket 0 (cycles 0 to 7), a fence (8), a publish P1
one fence               (9) and a publish P2 (10), both to bucket 0
fence at a full count   eight writes to bucket 0, a fence, P1 to bucket 0, and 256 fences of a in
                        cycles 10 to 265
======================= ==========================================================================

In the first case P1 is stamped at n = 2 and opens a counted tail, and P2 joins it at n = 3 and
opens another. In the second the first 255 fences join the counted tail after P1 and the 256th
finds the count full, so it closes that tail and opens the next one, which is counted too. The
later writes are the random writes of a outside bucket 0, and they must leave as in the control.
The hit writes (bucket 0) wait in the banks until the last publish's GO in both runs, and that GO
comes later with the fence by as many cycles as the publish leaves later. A case fails when:

* the fence run holds the ports for more than the control's held cycles plus the cycles by which
  its last publish leaves later, counted up to the bound below,
* its last publish leaves later than the control's by more than 51 cycles (P1 in the second case)
  or 88 cycles (P2 in the first),
* more later writes wait over 300 cycles in the fence run than in the control, or the longest
  waits more than 16 cycles (first case) or 8 cycles (second case) longer than the control's.

The 51 cycles are those of the fifth phase. P2 follows P1's GO by the same steps in both runs,
but its own grant can come up to 29 cycles later and its pick can wait 8 cycles longer, hence
51 + 29 + 8 = 88. Before the random writes stop the runs differ only by the cycles of the
publishes' ownership requests and writes, two messages for each publish, and each can cost a
later write about four cycles in a busy bank. Cycles count from the first directed request.

===================== ====== ====== ============ ============ ============ ============
Case and RTL          seed   stream held cycles  last publish writes over  longest wait
                                    (control,    leaves       300 cycles   (control,
                                    fence)       (control,    (control,    fence)
                                                 fence)       fence)
===================== ====== ====== ============ ============ ============ ============
two publishes, 1.8    0      14     0, 316       2,052, 2,482 0, 435       17, 1,032
two publishes, 1.8    1      34     0, 388       2,066, 2,469 0, 414       21, 1,078
two publishes, 1.8    2      38     0, 353       2,058, 2,482 0, 432       21, 1,032
two publishes, 1.8    3      24     0, 410       2,053, 2,438 0, 401       23, 1,045
two publishes, 1.8    4      30     0, 405       2,069, 2,402 0, 381       19, 1,024
two publishes, 1.9    0      38     0, 0         2,055, 2,071 0, 0         24, 24
two publishes, 1.9    1      21     0, 0         2,075, 2,090 0, 0         19, 19
two publishes, 1.9    2      17     0, 0         2,070, 2,085 0, 0         19, 19
two publishes, 1.9    3      9      0, 0         2,067, 2,081 0, 0         24, 24
two publishes, 1.9    4      31     0, 0         2,083, 2,100 0, 0         23, 23
full count, 1.8       0      11     0, 1,146     1,030, 1,066 0, 425       19, 2,036
full count, 1.8       1      22     0, 1,219     1,030, 1,057 0, 379       21, 2,004
full count, 1.8       2      17     0, 1,155     1,033, 1,056 0, 430       16, 1,967
full count, 1.8       3      12     0, 1,122     1,026, 1,041 0, 428       22, 2,025
full count, 1.8       4      24     0, 1,222     1,030, 1,040 0, 364       17, 1,966
full count, 1.9       0      24     0, 0         1,029, 1,069 0, 0         19, 19
full count, 1.9       1      8      0, 0         1,028, 1,057 0, 0         24, 24
full count, 1.9       2      32     0, 0         1,027, 1,062 0, 0         21, 21
full count, 1.9       3      16     0, 0         1,030, 1,061 0, 0         22, 22
full count, 1.9       4      23     0, 0         1,029, 1,052 0, 0         19, 19
===================== ====== ====== ============ ============ ============ ============

The rows are from sign-off's two-state simulator, with 467 to 653 later writes in a run. Release
1.8 fails both cases in every seed. With two publishes the later writes park behind P2 and fill
the banks until the head retires, about 1,000 cycles in, and hands ``go2`` to them, so the ports
are held for 316 to 410 cycles and P2 leaves 333 to 430 cycles after the control's. With the
full count the later writes park until the tail after P1 becomes the second, which takes P1's
1,000-cycle GO, so the ports are held for more than 1,100 cycles while P1 leaves only 10 to 36
cycles later. Release 1.9 passes both cases in every seed, with no held cycle in either run and
the same longest wait with and without the fence. Its last publish leaves 14 to 17 cycles later
with two publishes and 23 to 40 cycles later with the full count (bounds 88 and 51).

Three ordering phases follow the group buckets through cases that the clearing rules of the
specification (Same-sector signatures) must get right. In each, a write to the sector of an
earlier, unobserved write follows a publish and must not leave before that write's GO.
The reference model checks the order, and the phase also fails if the later write leaves within
its window.

* A fence at n = 2 on port 0 and a write of the same tracker on port 1 are accepted in one cycle,
  so they are stamped together and the write parks. A publish and the probe write follow. The
  case runs once with every parked flag set (``PARK_THRESHOLD`` of 0) before the probe, which
  would then be charged early, and once at the reset threshold with the head's GO returned, so
  that two retirements activate the probe's epoch while the parked write's GO is held.
* On every tracker in turn, an epoch of exactly 128 writes, 16 to each bank, becomes the second.
  16 head writes take every bucket and a publish at n = 2 closes the second epoch, which leaves
  the old depth at 2, so all 128 writes are hit. The case runs twice. Behind one publish the 128
  writes are counted in ``go2``, and ``go1`` takes that count when the head retires. Behind a
  second publish, which closes the first counted tail, they are counted in ``go2`` for the
  counted tail that the second publish opens, and that count reaches ``go1`` when the tail
  becomes the second. Once the publishes' epochs have
  retired, a publish closes the head and the probe follows.
* A write behind two publishes on every tracker at once, with every parked flag set. The write
  joins the epoch after the second publish, is counted in ``go2`` and must leave with that
  epoch's slot, two after the head write's, and not with the slot of position 1 that an early
  charge would give it. The GOs of the head's write and publish then make its epoch the second,
  with the count in ``go1``, and a publish and the probe follow. Release 1.7 charges the write
  early and fails the slot check on every tracker.

Two more ordering cases follow the clears themselves. In the first, a publish is stamped on a
tracker whose head write gets its GO from one cycle before the publish's acceptance to six
cycles after it, or on a tracker with an empty head, and a write to the publish's sector follows
with the grant held. That write must not leave within 40 cycles. A copy of the RTL whose
``sig_old`` clear does not wait for a cycle without a stamp fails the empty head and the GOs up
to one cycle after acceptance. In the second, data, a publish at n = 1 and a write W to sector A
are sent, the head retires in a cycle without a stamp, and a publish to another line and a
second write to A follow. The second write must wait for W's GO. A copy whose group clear takes
n, the old depth and the early flag from before the retirement fails it.

The limits run gives every tracker five epochs with its GOs and grants held: the head, an empty
epoch closed by a fence, a publish epoch in the next record and a publish epoch in the ring with
three writes and a merged fence. The heads' GOs then come back one tracker at a time. Each
retirement at five epochs reads the ring, both fences must complete within 40 cycles of the GO,
and the whole phase must drain once the grants and GOs are returned.

The ahb run checks the counters while a hold lasts. The link keeps every credit, and one bank is
filled from port 0 until ready falls, or with exactly 64 writes, one more that is held, and then an
attribute 3 request and fences on port 1. ``STATUS.BAD_ATTR`` read 33 cycles after that request's
acceptance, and ``WRITES_IN`` and ``FENCES_IN`` read 40 cycles after the last acceptance, must
include every accepted request.

The RTL of release 1.5 fails these phases in the fences, limits and ahb runs. No write of either
stream is charged early, ready is low for 340 of the 600 cycles beside the 300 fences, and the
counters and ``BAD_ATTR`` miss the requests in the joint queue while the hold lasts.

The window run also stamps a publish P2 around the retirement that makes a counted epoch the
second, on every tracker. The tracker sends a head write, a fence and a publish P1, so P1 is
stamped at n = 2 and its new tail is counted. The head write's GO is held, and P2 on port 0 and a
write W of the same tracker on port 1 are then accepted together, one cycle before the GO reaches
the pins, in the same cycle and one cycle after. From offset 0 on the two are stamped in the
cycle of the retirement that makes the counted epoch the second or later, so P2 closes the second
at n = 2. At offset -1 P2 joins the counted tail at n = 3 and closes it. Either way P2's new tail
is counted and W joins it as READY. W lies outside every bucket that the publishes set and in a
bank of its own, and nothing else is in flight, so at every offset it must leave 9 cycles after
its acceptance (specification, Latency budget). The phase takes about 8,200 cycles.

Release 1.8, in which W parked at offset -1, fails that offset on every tracker, with W leaving
11 cycles after its acceptance.

Three more window cases follow the retirement that makes a counted tail the second. In each, a
tracker sends a head write, a fence and a publish P1, so P1 is stamped at n = 2 and its new tail
is counted. The GOs of the writes behind P1 are held, and after the head's retirement a publish P2
to a fresh bucket and a probe write to the sector of one of them follow. The probe must not leave
within 60 to 80 cycles, and the reference model checks that it leaves after that write's GO
(interface, Where requests meet).

* On every tracker at once, P1 is followed by writes A and B to two fresh buckets, so the counted
  tail holds two writes and its count does not change in the cycle of the retirement. The probe
  goes to A's sector.
* On every tracker in turn, P1 is followed by one write A, accepted from two cycles before the
  head's GO reaches the pins to the cycle of the GO, and once more at an offset of its own between
  eight cycles before and eight after. At offset -1 A's increment of the counted tail is still
  pending in the cycle of the retirement, while the counter itself still reads zero. Only that
  offset reaches the case, so every tracker runs it, with one cycle of margin on either side.
* On every tracker in turn, a head write and a fence put n at 2, and then a publish on port 0 and
  a write W of the same tracker on port 1 are accepted together, in different banks. Both are
  stamped in one cycle, so W is the first write of the counted tail that the publish opens. Both
  hosts then carry a GO with W's tag, in the cycle of W's stamping at the pins (as in the stamping
  case above) or one or two cycles later, each of the three on every tracker. Only the first of
  them meets the new tail before its counter holds W. With one count left, host0's GO must count
  for W and host1's must be dropped with ``BAD_GO``, and a fence behind W must complete. ``STATUS``
  is read after each pair, and the run's closing audit compares ``GO_COUNT``.

Three copies of the RTL with one fault each were run through the window run in the simulator.
A copy whose zero test of the counted tail's count after the retirement takes a count of two as
zero fails the first case on every tracker that it reaches before the error limit, in the
reference model's same-sector check. A copy that takes a count of zero with a pending increment as
zero fails the second case at offset -1 on trackers 7 and 24, in both the reference model and the
probe check. A copy that accepts host1's GO for the new counted tail beside host0's fails the third
case at offset 0 on every tracker that it reaches, with ``STATUS`` reading 0 instead of
``BAD_GO``. The present RTL passes all three.

Those copies changed every tracker, while the sign-off command's mutant draw changes one bit. Its
zero test mutant (25) inverts the test on tracker 37 alone, and its GO mutant (93) takes host1's
GO beside host0's on tracker 25 alone (bit 65 of the flattened accept array, where host 0 holds
bits 40 to 79). With one offset for each tracker, neither tracker ran the offset that reaches its
case, which is why both survived the command's draw. Every tracker now runs the offsets around
the one that matters. In the command's simulator a copy of the RTL with only tracker 37 changed
fails at offset -1 of the second case, and a copy with only tracker 25 changed fails at offset 0
of the third case, with ``STATUS`` reading 0 and ``GO_COUNT`` one too high. The command's own
mutant netlist fails the same way with mutant 25 or 93 selected. The three cases add about 34,700
cycles to the window run, which now takes about 47,000 cycles.

The workload run keeps every credit in the link for the first 48 cycles of its 500-cycle
warm-up (``+prefill=N``), so the window starts with a standing backlog in the banks. From then on
the link model returns at most one credit a cycle on each channel, oldest first. All 16 credits of
a channel are overdue when the hold ends, and a channel that sends in every cycle never catches
up, so through the window about 15 credits stay in the link and each comes back some 16 cycles
after its message. That is at the edge of the full-rate credit condition of the specification
(Throughput). The figure of 2.0 therefore holds for a credit count of 16 and this link. The
workload also takes ``+seed``, ``+warm_up`` and ``+window`` (500 and 4,000 cycles unless given)
and prints the sectors of the window on an ``INFO workload sectors`` line.

The link_stall run drives the workload's traffic and, after the 500-cycle warm-up, withholds every
credit for 80 cycles (``+stall=N``) and then returns them as above for 4,000 cycles. The backlog
left by the stall, about 2 x 80 - 32 = 128 entries, is never drained, because out cannot pass
in. The run fails if ready is low in any cycle, besides the scoreboard and the register audit.
Seed 9 is in the
bench because it held the ports on the 2-bit backlog level (ready low for 14 cycles, in 1.9931,
first in cycle 2,753). With the 2-bit level 12 of seeds 1 to 40 held the ports for 2 to 14 cycles.
With the 4-bit level all 40 are clean.

The go_limit run fills one epoch at a time past the GO counter's limit with every GO of its
tracker held, from both ports in every cycle, and follows the writes with a fence. The phases
are:

=============================== ========= ====== ================================================
Phase                           counter   count  streams
=============================== ========= ====== ================================================
even head                       ``go0``   even   IDs 9 and 49, which share tracker 9
odd head                        ``go0``   odd    ID 30 on both ports
even second                     ``go1``   even   IDs 17 and 57, behind a head write and a fence
odd second                      ``go1``   odd    ID 33, behind a head write and a fence
GO at the limit                 ``go0``   even   IDs 5 and 45, 24 more writes, and eight GOs
                                                 returned one a cycle around the cycle in which
                                                 the counter reaches the threshold
counted tail                    ``go2``   even   IDs 12 and 52, behind a head write, a fence and
                                                 two publishes to the head write's bucket
=============================== ========= ====== ================================================

In the counted tail phase P1 is stamped at n = 2 and P2 at n = 3. P2 closes the counted tail
after P1, whose count of one moves into a closed counter, and the writes join the next counted
tail at position 3 and count in ``go2``, which holds a write that would join the tail while its
flag is set (specification, GO counter limit). The writes are READY and leave at once, so the
phase expects the same 1,022 writes at the link as the even phases and no hold before 1,018 of
them wait for GO. On release 1.9 it sees exactly that. Release 1.8 parks these writes, because
``go2`` still counts the epoch after P1, and the phase fails there when the parked writes fill the
banks (ready falls with 454 writes of the epoch waiting and none sent).

After the six phases every tracker (IDs 0 to 39) takes one head write, a fence, 520 writes and
a second fence, with its GOs held, so its second epoch counts more than 512 writes. Two trackers
fill at a time, one on each port. The head's GO is then returned ahead of any other, and the second
epoch's GOs only once the first fence has completed, so the whole count moves from ``go1`` into
``go0`` at the retirement. A count that lost its top bit there would retire the epoch early and
complete the second fence before its last GO, which the reference model and the phase both fail.
The phase takes about 10,000 cycles.

The last phase of the run parks 128 writes behind a second epoch at the limit on every tracker. The
tracker sends a head write, a fence, 1,018 writes and a second fence from one port, with its GOs
held, so ``go1`` stands at the threshold and the old depth is 0. It then sends 128 writes to spread
sectors, 16 to each bank. The first 64 park by the cap, and the rest park too, because an early
charge would join the full second (specification, Early charging), so none may leave while the head
is active. The second epoch's GOs are then returned, and after them the head's GO, which makes the
parked tail of exactly 128 writes the second while the new head counts none. Those writes are still
unobserved, so their buckets must stay in ``sig_group`` (specification, Same-sector signatures).
Once both fences have completed, the tracker sends a publish and a probe to the sector of one of
the 128 writes. The probe must not leave while that write's GO is held, which the reference model
and the phase both check. Two trackers fill at a time, one on each port, while the pair before them
gets its GOs back, and the phase takes about 28,000 cycles. It is the only route that we found to a
tail record of 128 unobserved writes that becomes the second in a retirement where the group clear
is otherwise due. A tail behind a fence at a full count also parks, but it holds that fence and
closes as it becomes the second, so the stream keeps three epochs and the clear is not due. The
stream sends no publish, and its tails are opened by fences at n = 1 and 2, so no tail is counted
and release 1.9 stamps this phase exactly as release 1.8 did. Its stimulus and checks are
unchanged. A copy
of the RTL that reads a new second of 128 writes on tracker 7 as empty fails the phase on tracker
7, in the reference model and in the phase's own check.

An odd phase starts with one write on port 0 alone, so the counter passes 1,017 at odd values.
The writes of a second epoch are drawn outside the head write's bucket, so none is held by the
signature. With both lanes stamping every cycle, the flag that holds a write lags the counter by
four stamps (specification, GO counter limit), so with the GOs held exactly 1,022 writes of the
epoch leave from an even count and 1,023 from an odd one. The run fails if that count differs,
if ready falls while fewer than 1,018 accepted writes of the epoch wait for GO, if a fence
completes before the last GO of its epoch, or if anything is lost or sent twice. In the GO at the
limit phase the count is only bounded, and at least 1,018 writes must be waiting when the writes
stop. The reference model also fails any run in which more than 1,023 writes of one epoch are at
the link waiting for GO, which is how a wrapped counter shows at the ports of a netlist.
``+go_writes=N`` changes the number of writes of a phase (1,040 unless given).

On release 1.9 every run passes in sign-off's simulator (run so far only there), in about 27 s
together, of which the fences run takes 5 s and go_limit 14 s. With the checks above, release 1.8
fails the fences, window and go_limit runs and passes the other nine. Before those checks, on
release 1.8 every run passed in both simulators, the sign-off command's coverage check listed no
uncovered line or branch (100% of 1,269 lines and 412 branches, bars 90%), and the figures were 2.0
sectors a cycle in and out, 9 cycles edge to edge and a bank spread of 0. On the RTL with the GO
counter hold and the 4-bit backlog level coverage was 100% of 1,179 lines and 380 branches. On the
RTL before those changes go_limit and link_stall fail, as described below.

Known weaknesses
----------------

GO counter limit
  The go_limit run passes on the RTL with the GO counter hold, and all five phases stop at the
  predicted count (1,022 from even, 1,023 from odd). We also ran it on two copies of that RTL
  with the threshold moved by one, in the four-state simulator. At 1,017 the two odd phases stop
  at 1,021 writes and the run fails. At 1,019 the two even phases wrap the counter, more than
  1,023 writes wait for GO at the link, and the fences complete early. On the RTL without the
  hold the ordering engine's assertion stops the run at the 1,024th write of the first phase
  (``woc_order: head GO counter wrapped``). Writes of a parked tail at the limit (n of 3 or more,
  hit and not hit) and a write that would be charged early to a full ``go1`` are not driven by
  any run yet, and the run drives no publish at the limit. The counted tail phase brings ``go2``
  to its limit on one tracker (12), from an even count. No run does it from an odd count, on
  another tracker, or with a publish joining the full tail. No run fills a closed counter near
  the limit, and the move of a full count into ``go1`` when a counted epoch becomes the second
  is untested.

Order groups and early charging
  The two early-charging phases of the fences run end before the stream's first GO, because a
  retirement activates the parked writes and the bench does not follow which of them are charged
  early after it. The cap of 64 parked writes comes before any bank's flag in those phases, so
  their check of the flag at the reset threshold of 48 is never due. The flag is checked at
  thresholds of 10, 5 and 0. The three phases behind a 700-cycle GO run through the retirements,
  but they judge the held cycles and, in the publish phase, the writes to one sector. A write that
  is charged early when it should park, or parks when it should be charged early, shows there
  only if it fills a bank or the GO counter.

  The phase with a publish behind two fences checks one stream and one shape, P at n = 3. The
  fifth slow phase and the two phases after it drive the two cases in which release 1.8 parked
  the writes after a publish (a second publish stamped into a counted tail, and a fence at a full
  count closing one), each for one stream and one shape, and the ordering run's 128-write epochs
  behind two publishes drive the first with hit writes. The fourth phase's limit of 400 cycles
  rests on the bank's share of the picks and is not a bound that the specification guarantees,
  and its check of the held cycles has no margin (see above). The margins of 8 and 16 cycles on
  the longest wait in the later phases are estimates of the same kind. The reference model
  recognizes counted epochs only by their program order against a publish that the host has not
  observed, not by the n at which that publish was stamped, and it allows any number of them. A
  parked write that leaves early behind a publish stamped at the head can therefore pass it. A
  stream that closes two counted tails with full-count fences behind one publish keeps a counted
  epoch at position 2 after that publish's GO, which the model would report as a third active
  epoch. No run sends the 510 fences that this takes.

  A wrong zero test of a new second's count shows only when a record of that size is loaded from
  the tail while its writes are still the stream's order group. The go_limit run's last phase does
  that with 128 writes at an old depth of 0 on every tracker, and no phase aims at other counts.

  The window run's check of a publish around the retirement that makes a counted epoch the
  second asks for the exact latency of 9 cycles at every offset, so any change of one cycle on W's
  path fails it, whatever its cause.

Throughput figure
  The output rate is measured over 4,000 cycles after a 500-cycle warm-up whose first 48 cycles
  hold the link's credits. The input is exactly two sectors a cycle and the output can never
  exceed two, so every cycle in which fewer than two unreserved banks hold an eligible entry is a
  pick lost for good. The standing backlog left by the prefill keeps two such banks available, and
  every seed from 0 to 20 gives 2.0000 in and out in both simulators. The figure rests on that
  backlog (about 64 entries at the start of the window) and on the credit return described above.

  From empty (``+prefill=0``) the window still loses picks, and we list this as a weakness
  against the throughput limit. In the four-state simulator seeds 1 to 20 lose 49 picks in all
  (mean 2.5, worst 5, out 1.9988) and 2 seeds are clean, and the bench's seed 0 loses 2. In
  sign-off's two-state simulator the same seeds lose 42 picks (mean 2.1, worst 8 at seed 4, out
  1.9980) and 4 are clean. The input stays at 2.0 and no sector is lost. The two simulators
  differ by a few picks at the same seed, and we have not found out why.

  ``make throughput-seeds`` runs the workload for the bench's seed and for seeds 1 to 20, each
  once with the prefill and once from empty. It fails when a prefilled run sends fewer sectors a
  cycle than the locked goal of the output rate or does not pass, and when any run times out or
  prints no rates. The runs from empty are reported with their minimum and mean and the picks
  they lose, and are not held to the goal. The 42 runs take about 15 s at four jobs.

Mutants
  On the RTL with the GO counter hold the sign-off draw catches 25 of 30 general mutants (83%,
  bar 85%) and 19 of 20 control mutants (95%, bar 70%). The draw changed with the RTL, and two of
  its survivors were new. Bit 1 of the bank hash inverted on port 0 (``woc_pkg.sv`` line 173, in
  ``port_request``) moves that port's writes to the bank two above or below, and the limits run now
  fails it at every bank, because ready stays high with a 65th write behind a bank that both ports
  filled. Bit 9 of tracker 12's second count stuck at 0 in the retirement shift (``woc_order.sv``
  line 1132, control draw) retires an epoch of 520 writes after 8 GOs, and the second-count phase
  of the go_limit run fails it with a fence that completes early. Before these phases the draw
  caught 24 of 30 and 18 of 20.

  Directed phases were added for the first round's survivors (link, fence and AHB read data held
  while idle, deep-entry publishes, head and second signature clearing on every tracker, 20
  merged fences, ring reads beside relaxed traffic, a GO in a write's stamping cycle). A new run of
  the mutant check drew the same mutants, and six of them survive. The equivalence analysis
  decided none of them within its time limit, so each counts as a survivor. We traced each through
  the RTL to see whether any input sequence within the interface contract changes a port.

  ====== ======= ========================================== ===================================
  Number Draw    Change                                     Verdict
  ====== ======= ========================================== ===================================
  4      general bank 1 register file ``ren_in`` stuck at 1 no port changes
  10     general bank 2 write clock gate ``SE`` stuck at 1  no port changes
  15     general bank 1 ``source_publish`` of a lane 1      no port changes
                 arrival stuck at 0
  22     general bit 2 of the reset value of                reorders relaxed writes in a bank,
                 ``next_entry_q`` inverted                  which the specification leaves open
  23     general bank 4 ``waiting_count[6]`` stuck at 0 in  no port changes
                 the park compare
  101    control ``allocate || !next_valid_q[bank]`` stuck  reorders relaxed writes in a bank,
                 at 1 in the next-entry refresh             which the specification leaves open
  ====== ======= ========================================== ===================================

  Line numbers below are those of the RTL at release 1.0.

  Survivor 4 adds register file reads in bank 1. The read-data register is clocked only when
  ``read_cmd_valid_q`` is set (``woc_bank.sv`` lines 116 to 121), which is the cycle after a pick.
  In that cycle the macro output still holds the word of the pick's own read, because a read at the
  same edge changes the output only after the register has sampled it (lines 136 to 140). Words
  loaded during reset are not passed on, because the read spine takes a bank only while its
  ``read_valid_q`` is set (``woc_read_xbar.sv`` line 27).

  Survivor 10 clocks bank 2's write register in every cycle. The register feeds the SRAM address,
  the write data and the register file only while ``write_valid_q`` is set (``woc_bank.sv`` lines
  73 to 95). In those cycles it was loaded at an edge where ``write_valid`` was high, which opens
  the gate anyway (line 37). At other times only the data pins of a macro that is not writing
  change.

  Survivor 15 would change the opcode only if an entry arriving on lane 1 were granted in its
  arrival cycle with ``lane_state[1]`` equal to PUBREADY (``woc_sched.sv`` lines 241 to 243 and
  317 to 323). A PUBOWN arrival takes the ownership opcode through ``source_own`` first. The
  ordering engine stamps a publish as PUBOWN or PUBWAIT, never as PUBGRANT or PUBREADY
  (``woc_order.sv`` lines 211 to 219), so an arrival reaches PUBREADY only if a release for its
  stream and slot is broadcast in the same cycle (``woc_sched.sv`` lines 82 to 86). That release
  cannot come so early. A PUBOWN publish is stamped into an open head in some cycle t, and its
  event reaches the scheduler in t+1 (``woc_order.sv`` lines 572 to 582). The stream's
  ``head_publish`` is set at the same edge, and a grant is accepted only once it is set (lines 738
  and 739), so ``head_granted`` is set in t+2 at the earliest (line 1160). The release request
  needs ``head_granted`` (line 773) and is registered once more (line 790), so the release reaches
  the scheduler in t+3, two cycles after the event. This holds for an early grant in cycle t too.
  No older release can match. A retiring head has already been released (line 912), and the
  shift moves the head slot up by one (line 392), so the new publish never shares its slot.

  Survivor 23 reads a count of 64 waiting entries in bank 4 as 0 (``woc_sched.sv`` line 389).
  The parked flag is read only when a relaxed write of that bank is stamped (``woc_order.sv``
  lines 191, 494 and 525), and the flag in the stamping cycle t reflects the table of cycle t-2
  (``woc_sched.sv`` lines 372 to 391). The write being stamped holds an entry of the bank that was
  free in the table at t-2. The table holds FREE from the second cycle after a pick (lines 253 and
  281), the ingress can hand the entry out again in the third (``woc_ingress.sv`` lines 257 to
  318), and the output register and the arrival queue delay the stamp by two more cycles, so the
  stamp comes five cycles after the pick at the earliest. At t-2 the bank therefore holds at most
  63 waiting entries, and bit 6 of the count is 0 in both designs.

  We checked 15 and 23 on a copy of the RTL with display statements added, over all twelve runs. No
  arrival was PUBREADY, while lane 1 arrivals in PUBOWN were granted by bypass 236 times. The
  ordering run meets the bound exactly, with one release two cycles after its publish's event. Bank
  counts of 64 waiting entries occurred in the ordering run and in random seed 1, and no write of
  such a bank was stamped while its flag saw 64.

  Survivors 22 and 101 change which free entry the ingress hands out next. With 22 a bank
  allocates entries 4, 0, 1, 2, 3, 5 and so on after reset (``woc_ingress.sv`` line 300). With
  101 a freed entry becomes the next entry at once, even when one is ready (line 309), and the
  entry that was ready stays in ``free_q`` for later. Neither mutant hands out a busy entry or
  loses a free one, and ``next_valid_q`` is unchanged, so ready and every hold are as before. The
  entry number reaches the ports only through the round-robin grant within a bank (``woc_sched.sv``
  lines 292 to 305), which then takes the bank's eligible entries in another order. The
  specification orders none of these. Relaxed writes of one epoch may leave in any order, a
  same-sector write of a later epoch stays HOLDHEAD or PARKED until the earlier epoch retires, a
  publish becomes eligible only after every earlier write of its stream has its GO, and an
  ownership request has no order against writes. The two
  mutants do change the ports (the ordering run, for example, takes a different course on both and
  still passes), but a test that failed them would also fail a legal design, so we have written
  none.

  Survivors 4 and 10 change only power. A bench monitor that held every macro enable and every
  gated clock idle in the cycles where the clock gate table says so would catch them, but the
  bench may not reach inside the design (the command's bench rules), and the command removes
  assertions from the RTL before it inserts a mutant, so neither a monitor nor an assertion in the
  RTL can be counted.

  The whole run r08 drew the same 30 and 20 mutants and gave the same figures, 25 of 30 and 19
  of 20, with the same six survivors. Release 1.3's draw differs at mutant 10 (below).

  The command's help for the mutants check sets aside a survivor whose only change is a RAM's
  pins while idle, or one that shows only when a clock gate's test pin rises where
  ``[[inserted]]`` holds that input at 0, and says that on a large design this analysis may not
  finish. In r08 it set aside mutant 11 (``ce_in`` of bank 7's SRAM stuck at 1), whose proof
  script was a combinational one. For 4 (``ren_in`` of the register file, whose pin names are
  not those of the kit's fakeram SRAMs) and 10 (``SE`` of a clock gate, fed by ``scan_en``, which
  ``[[inserted]]`` holds at 0) its proof folder holds a sequential equivalence script under a
  20-second CPU limit and an empty log, and the mutants stayed survivors. We have not found out
  why these two were not set aside, and read no more of the check than its folder and help.

  This was the third attempt at the bar. The first added the directed phases listed above, the
  second the go_limit and limits phases that caught the bank hash and second-count survivors (24
  to 25 of 30), and the third, above, found no test within the interface contract for the six
  that are left. The general bar therefore stayed open in ``signoff/pending``, at 25 of 30, up to
  release 1.2. The ``stamp_cycle_go`` phase sends a GO before its write has left the link, which
  the host contract forbids, so it tests behaviour outside the contract.

  Release 1.3 gates every macro clock inside the macro wrappers, for power (run r10). The RTL
  change altered the command's draw at one place. Mutant 10 is now the data SRAM gate's clock
  stuck at 0 in bank 0, which the first run (test=latency) catches, and no longer the test enable
  of bank 0's read-register gate stuck at 1, which survived. The other 29 and 20 mutants are those
  of r08, with the line numbers of the new RTL, and mutant 4 now names the read gate's enable,
  which drives ``ren_in`` too. Run r11 caught 26 of 30 general mutants (bar 85%) and 19 of 20
  control mutants, so the check passes and its pending row is gone. The bench did not change. The
  survivors 4, 15, 22, 23 and 101 are those traced above, and the class of the old mutant 10 (a
  change that only costs power) is as untestable at the ports as before. The RTL was changed for
  its power, as the r10 record shows, and not to lose a mutant.

  Release 1.4 rebuilt the scheduler's entry table (specification, Entry table), and the draw
  changed with it (run r12). The command caught 26 of 30 general mutants and 19 of 20 control
  mutants, so the check passes, and the whole run r13 drew the same mutants with the same
  survivors. Survivor 4 is the register file ``ren_in`` above, survivor 21 is
  the old 23 (``waiting_count[6]`` stuck at 0 in bank 4, now ``woc_sched.sv`` line 426), survivor
  20 inverts bit 2 of the reset value of ``next_entry_q`` as the old 22 did, and control survivor
  101 is unchanged, so the traces above hold for them. The old 15 is gone, because the lanes are
  now merged ahead of the entries.

  Survivor 30 is new. It holds at 1 the found flag of entries 56 and 57 of bank 1 where the tree
  over all eligible entries combines it with entries 58 and 59 (``woc_sched.sv`` line 123), while
  the select at that node still reads the true flag. The tree then prefers the group of entries 56
  to 59 over the group of 60 to 63 even when the first holds no eligible entry. That tree is used
  only when no eligible entry lies after the last pick, so the mutant changes a pick only when
  bank 1 has picked entry 63 (or has just left reset) and its eligible entries all lie among 60
  to 62. It then picks an entry that is not eligible, which a test would see at the ports. The
  bench never reaches that state, since the ingress hands out low entries first. The draw of the
  order-group RTL below no longer holds this mutant, and the bench has no phase for that state,
  which we list as a weakness of the bench rather than of the design.

  The wait of an entry event for its bank (review row I1) is reached in the bench's ordering run
  (6 times) and random seed 1 (3 times), counted by the review's monitor, and in 15 of the
  random seeds 12 to 43, of which seed 15 also reaches a wait in the cycle before a release. The
  bench has no run aimed at it, and the specification's limits allow no thirteenth run.

  A change that was tried and not merged (one broadcast channel, run r14) moved the draw and
  showed two more faults that the bench does not catch, in code that is the same in the released
  RTL. Inverting tracker 39's effective next-record valid bit lets a retirement at four epochs or
  more use the next record before the ring read returns, and no run fails, although a monitor
  shows tracker 39 at four epochs or more in test=limits and random seeds 1 and 2. The stale
  record must equal the right one wherever it is used, as in the model's counterexample
  pipeline_ring_no_valid, and we did not trace those runs further. Inverting one ``sig_head``
  bucket of one tracker's effective view only matters for a same-sector pair in that bucket of
  that tracker, which no run made. The next-record fault is caught now (mutant 26 below), and
  ``sig_head`` is gone with the order-group signatures, whose clears the phases below reach on
  every tracker.

  On the RTL with order-group signatures the draw changed again. Before the phases above it
  caught 25 of 30 general mutants and 18 of 20 control mutants. With them it catches 27 of 30
  (90%, bar 85%) and 19 of 20 (95%, bar 70%), with the bench's twelve runs at 16.4 s together.

  ====== ======= ============================================== ==============================
  Number Draw    Change                                         Caught by
  ====== ======= ============================================== ==============================
  23     general tracker 7 takes a new second of 128 writes as  test=ordering, 128-write tail
                 having none (bit 7 inverted in
                 ``new_second_writes == 0``)
  26     general tracker 39's effective next-record valid bit   test=limits, five epochs
                 inverted
  100    control tracker 3's early flag stuck at 0              test=ordering, early charge
  ====== ======= ============================================== ==============================

  Mutant 26 is the fault of the broadcast trial above. The empty epoch then retires before the
  ring read returns and takes the next record that the engine already moved into the second, so
  the ring epoch is loaded with the other epoch's counts and the phase does not drain. The
  survivors are 4 (the register file read gate above), 21 (a constant bit in the ingress's
  free-entry order, of the class of the old 22), 22 (``waiting_count[6]`` in bank 4, the old 23)
  and control 103 (the old 101), so the traces above hold for them.

  The phase with the lane 1 write was also run on a copy of the RTL whose group clear is blocked
  only by writes that join the head or the second, not by writes that join the tail. Both of its
  cases fail there, and no other phase of the ordering run fails.

  On the RTL of release 1.7 the draw catches 27 of 30 general mutants (90%, bar 85%) and 19 of
  20 control mutants (95%, bar 70%) in run r20. The survivors are 4, 21, 22 and control 103,
  which are those traced above. Mutant 20 (``!stream_stamped[s]`` stuck at 1 in the ``sig_old``
  clear, ``woc_order.sv`` line 1189) is caught. The command credits random seed 2, and the
  ordering case of a publish stamped as the head's count reaches zero fails a copy of the RTL
  with that change on every tracker. Mutant 95 inverts the term ``head_observed[s] || (old depth
  1 and early flag clear)`` of the group clear (line 1190) on tracker 17 alone. The group clear
  then misses the clears that the specification asks for and adds one wherever the head is
  unobserved at an old depth other than 1, so a second write to sector A behind a publish can
  overtake the first. The group clear case of the ordering run drives exactly that on every
  tracker, and the command credits test=ordering with it.

  On the RTL of release 1.9 the draw catches 27 of 30 general mutants (90%, bar 85%) and 19 of
  20 control mutants (95%, bar 70%) with the window cases of commit 561f609. Before those cases
  it caught 26 of 30 and 17 of 20 (run r22). The command set aside 11 draws by its rule and
  redrew them. The mutants of the first draw that survived it:

  ====== ======= ============================================== ==============================
  Number Draw    Change                                         Reading
  ====== ======= ============================================== ==============================
  4      general bank 1's metadata read gate enable stuck at 1  costs power only
  23     general a constant bit of the ingress's next free      of the kind traced above
                 entry inverted
  24     general bank 4's waiting count bit 6 stuck at 0 in     reached only with all 64
                 the parked-flag compare                        entries of a bank waiting
  25     general the zero test of ``go2`` with no change in the caught by the window case with
                 cycle inverted, on tracker 37                  an increment pending at the
                                                                retirement, at offset -1
  93     control a GO for a tail that lane 1 joined in the      caught by the window case of
                 cycle its tail was opened, on host 1, taken    two GOs, at offset 0, through
                 when host 0 took one too, on tracker 25        ``STATUS`` and ``GO_COUNT``
  103    control the zero test of ``go2`` at a count of 2       caught by the window case with
                 taken as true whatever the change              two held writes
  107    control the ingress's next free entry reloaded from    of the kind traced above
                 a release while it holds a valid entry
  ====== ======= ============================================== ==============================

  Mutants 25 and 103 make the group signature clear too early in the retirement that makes a
  counted tail the second, so a later write to the sector of one of its unobserved writes,
  behind the next publish, could leave before that write's GO. The command's draw changes one
  tracker, and each window case first ran one offset a tracker, which missed the one cycle that
  exposes 25 on tracker 37 and 93 on tracker 25. Every tracker now runs the offsets around it.
  Survivors 4, 23, 24 and 107 remain, as read in the table.

Models against the RTL
  The pipeline model checks the rule that a stream retires the cycle after a closing request,
  while the RTL retires and stamps the same stream in one cycle, retirement first. That case is
  covered by the RTL's own directed tests and by the bench's random runs, not by the model. The
  RTL's arrival queue (six shared entries, hold at three) is not the exact structure that the
  model passed.

Gate-level runs
  The sign-off command runs every bench run on the synthesized and on the final netlist from
  three random starts and from all ones. Our own latency check reads the figures of those runs.
