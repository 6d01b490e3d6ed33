==========================
Termite-WOC design review
==========================

The architecture was reviewed before design work by reviewers who had no part
in it. They worked concrete cases through it and kept only faults they could
show. R1 to R12 are the findings on the first version, and S1 to S5 come from a
second reading after the micro-architecture was refined. M1 to M3 are
counterexamples of the Murphi models that changed the design or its documents.
F1 to F10 come from a reading of the block after its first full layout, and
the rows below F5 and F6, such as F5-b, from one fresh reviewer's reading of
each change before the RTL was written. G0 to G5 come from running release 1.0
from a fresh clone as a new user would, and from reading what had landed. H1
and H2 come from a reading of the clock gating change of release 1.3 (inferred
gates, gated macro clocks and the macro gates in the clock tree) by a reviewer
with no part in it, on the change and the logs of its trial builds. I1 to I6
come from a reading of the entry table of release 1.4 (one write path an
entry, release by stream, pick trees, tag stream from the metadata) before its
RTL was committed, by a reviewer with no part in it, with bench runs under a
monitor of its own and model runs. J1 to J5 come from the same kind of reading
of a shared channel for the retirement and release broadcasts, with monitored
bench runs of the change and of release 1.4. That change was fixed as the rows
say and then not merged, because it moved the command's draw of mutants to two
new survivors and the bar fell, for a gain inside the redraw of the netlist
(run r14). K1 to K6 come from a reading of the order-group signatures, the
full fence count and the input counters of release 1.6, specification and RTL,
by a reviewer with no part in them, with bench runs and a bench of the
ordering engine alone of the reviewer's own (run r16). L1 to L6 come from a
reading of the fence rule of release 1.7, under which only a publish orders
same-sector writes, by a reviewer with no part in it, on the requirements, the
specification and the interface alone, with a rough cycle model of the
reviewer's own for the hold figures. N1 to N4 come from the same kind of
reading of the third GO counter of release 1.8 (``go2``), before its bench
change, with the same kind of cycle model. O1 to O5 come from a reading of the
counted epochs of release 1.9 on the requirements, the specification, the
interface and the change, with cases worked by hand before the RTL was
committed. Release 1.9 replaces the hand-over of N1 with a counter for every
counted epoch. Every fix of the other rows is part of the specification.

Bench runs are named by their ``test=`` argument. The Murphi models in
``model/`` are the messages model and the pipeline model.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - Nine fences on one stream behind a slow GO. The ninth merges into a tail
       whose one-bit fence flag is already set, so eight completions go out.
       A publish could also join a fence-closed tail
     - Fence count per epoch record, one completion per fence. A publish that
       needs a ninth epoch is held
     - test=fences
   * - R2
     - high
     - Both ports hash to a bank that is being read. Its two-entry write queue
       fills, about 0.2% of cycles stall and the input rate falls below 2.0
     - No bank write queue. Partner-bank rule and a reservation three cycles
       ahead, so a pick never meets a write
     - test=workload, test=limits (one line, sectors in turn)
   * - R3
     - high
     - One stream fences every 32 sectors with a 100-cycle GO round trip.
       Parked writes fill all 512 entries in about 350 cycles and hold a
       stream that never fences
     - A fence joins a parked tail. Above ``PARK_THRESHOLD`` or at eight
       epochs, a write that would park is charged to the second epoch
     - test=fences, test=limits
   * - R4
     - high
     - A write stamped PARKED in the cycle its epoch activates reaches the
       table after the wake-up, is never picked, and its stream deadlocks
     - An event that arrives with a broadcast gets the broadcast's rule before
       it is written
     - test=window, pipeline model
   * - R5
     - medium
     - Tail counts in a one-port ring macro make every merged write a
       read-modify-write. Two closings and a read need four accesses a cycle
     - Tail record in flops and written once, next record prefetched with a
       valid bit, a two-entry write queue per ring macro
     - test=limits, pipeline model
   * - R6
     - high
     - From an all-ones start, registers behind traffic-enabled clock gates keep
       their values through the synchronous reset
     - Every gate's enable includes the reset, and the minimum reset length
       covers the gates' latches
     - test=reset, gate-level runs from all-ones and random starts, four-state
       check after reset
   * - R7
     - medium
     - Stale GOs of tag {5, 0} from before a reset retire a new epoch in slot 0,
       so its fence completes early. Stale credits overfill the link
     - ``rst_n`` is shared with the link and the fabric. In reset the inputs
       are ignored, nothing is sent, and the credits restart
     - test=reset
   * - R8
     - medium
     - A limits goal on a bank latency that no run prints and no port shows
     - Goal removed. Equal latency is measured at the ports as the spread of
       edge latency, and an RTL assertion holds the pick-to-east path
     - test=latency on RTL and the routed netlist
   * - R9
     - medium
     - Programmable delays on near banks, set wrong or changed under traffic,
       let two banks' data meet on the AND-OR merge
     - Removed. Every bank passes the same registers
     - test=latency on the routed netlist
   * - R10
     - medium
     - With 40 tracked streams, a fence of stream 45 completes under the ID of
       the stream it shares a tracker with and delays that stream
     - Each epoch record keeps a fence count for each of the two IDs of its
       tracker, and a retirement completes each under its own ID. The two IDs
       stay ordered as one stream, which the architecture accepts below 64
     - test=fences (aliased IDs with fences), test=random
   * - R11
     - medium
     - Ready is registered, so a request still arrives in the cycle after the
       one that must be held, and the port register alone loses it
     - The joint queue keeps room for two requests behind the registered ready
     - test=random, test=limits
   * - R12
     - low
     - The scheduler's longest crossings were put at about 120 um. On this
       floorplan they are about 240 um and 180 um
     - Figures corrected. Each still fits one cycle by estimate
     - placed timing run
   * - S1
     - high
     - A fence or publish on one port overtook an earlier accepted write of its
       stream on the other port while the write waited for a full bank
     - Both ports feed one in-order queue (port 0 first in a cycle), stamped in
       that order. A held request holds later requests of both ports
     - test=ordering
   * - S2
     - high
     - Publishes on two even streams, each closing an epoch behind a parked one
       every cycle, overflow one ring macro's write queue and lose records
     - A closing that finds no room in its macro's queue, counting both lanes,
       is held (a back-pressure cause)
     - test=limits, pipeline model
   * - S3
     - high
     - Data D, publish F = 1, then F = 2. The later write to F's sector could
       leave before F = 1, and early charging widened the window
     - Same-sector signatures per stream. A hit write waits until its epoch is
       the head and is never charged early
     - test=ordering, messages model
   * - S4
     - high
     - Stamping sat in the ingress, a cycle away from the epoch state, and
       could charge a write to an epoch that had already retired
     - Stamping moved into the ordering engine, in the same cycle and place as
       retirement
     - test=fences, test=random, pipeline model
   * - S5
     - high
     - Ownership requests in the second epoch deadlock two blocks that publish
       to two lines in opposite order, and even one stream that publishes one
       line twice when the host grants the second request first. A revoked
       grant leaves a stale flag
     - Ownership is requested only at the head, so a held grant never waits on
       another. The host never takes a grant back
     - messages model, test=ordering
   * - M1
     - high
     - Arrival queue of four behind the arrival register, held at two queued
       requests. Stream 0 has five epochs behind a withheld GO, and its sixth
       epoch's publish is held beside a fence of stream 1. The row in the
       arrival register and the row that the ingress formed before it saw
       ``order_hold`` bring a fifth request, and the queue overflows
     - The arrival register and four entries form one queue of six, held when
       three or more requests remain after the cycle
     - pipeline model, overflow assertion in every bench run
   * - M2
     - high
     - Eligibility computed in the cycle of a retirement still shows the old
       head. After F, W, F the stream retires again at once, taking the epoch
       of W while W has no GO, and the second fence completes before W is
       observed
     - The stream that retires is left out of that cycle's eligibility, so it
       retires at most every other cycle
     - pipeline model, retirement assertion in every bench run
   * - M3
     - medium
     - P(B), F, W1(A), F, W2(A) on one stream. The second fence joins the
       parked tail, W1 and W2 share an epoch, and W2 can be observed first
     - None. A merged fence starts no epoch, so the order across it is free,
       as the interface states. Holding the port would let one stream's fence
       stall another
     - messages model
   * - F5
     - high
     - A slow host holds the GOs of one epoch. The 1,024th unobserved write
       wraps the 10-bit head counter to zero, and the fence behind the epoch
       completes after six GOs while 1,024 writes are still unobserved
     - Registered full flags per tracker at 1,018 (six increments can be in
       flight). A write or publish that joins a full head or second epoch is
       held at stamping, and an early charge to a full second parks. Every
       later request of both ports waits, as for the other hold causes
     - test=go_limit (failed on the frozen RTL, passes now)
   * - F5-b
     - medium
     - Reading of F5 before its RTL: parking at three or more epochs only
       delays the stall, since the parked bank fills and the bank-full cause
       holds the ports
     - The specification says so, and no longer claims that parking spares the
       other streams
     - specification, GO counter limit
   * - F5-c
     - medium
     - Reading of F5: the counter also counts writes still parked in the banks,
       so one stream at full rate behind a standing backlog is held at a GO
       round trip of about 470 cycles, not 500
     - The limit is stated as a count of unobserved writes, with the backlog in
       the round-trip figure. Closing a full open epoch without a fence was
       weighed and not taken, because it uses ring slots and is a larger
       change after freeze
     - specification, GO counter limit
   * - F5-d
     - low
     - Reading of F5: the proposal's reason for keeping the flags outside the
       group's clock gate was wrong
     - The flags share the gate. Its enable covers every cycle with a stamp or a
       pending increment, so a flag is stale only while at most four
       increments are in flight
     - comment in the ordering engine
   * - F5-e
     - medium
     - Reading of F5: a threshold raised to 1,019 is caught only from an even
       count, and odd starts, shared trackers, n of 8 and a GO at the limit were
       untested
     - Bench phases for each, with the hold predicted by the bench
     - test=go_limit
   * - F6
     - high
     - Over 40 traffic seeds a 4,000-cycle window after a 500-cycle warm-up lost
       99 picks (worst seed 1.9980 out, 8 seeds clean). Input is exactly two
       a cycle, so the backlog grows only by lost picks and stays near ten
       entries, too few to ride out a run of writes to one bank column
     - The workload defines its steady state by a standing backlog: the link
       holds its credits for the first 48 cycles of the warm-up. The
       from-empty figure stays listed as a weakness
     - test=workload, make throughput-seeds
   * - F6-b
     - high
     - Reading of F6: with the backlog level saturating at three, a 64-cycle
       link stall at full input filled one bank to 64 entries on one seed and
       held the GPU ports (in 1.9980)
     - Backlog level widened to four bits, so the scheduler balances banks up
       to fifteen entries
     - test=link_stall
   * - F6-c
     - medium
     - Reading of F6: the proposal's probability bound assumed eight entries in
       every bank, which the three-level count could not keep
     - The specification rests the figure on the runs over seeds, not on that
       bound
     - make throughput-seeds
   * - F6-e
     - low
     - Reading of F6: after the hold the bench's link returns one credit a cycle
       and keeps about 15 in the link, which is not a prompt return
     - The specification and the verification notes describe the credit
       return as it is
     - specification, Warm-up and window
   * - F1
     - medium
     - ``make signoff`` ran the sign-off command on whatever stood in the build
       folder, so from a clean checkout it could not pass
     - The target depends on the GDS and the views, so it rebuilds from
       synthesis, and the own checks run on the final netlist
     - runs r05 and r06, ``make signoff`` in a fresh clone
   * - F2
     - high
     - No whole sign-off run had judged the routed block: run r03 stopped
       after slack
     - Whole runs r04 and r05 with the command's own time-outs. Run r06 judged
       the block in parts on one build; run r08 is a whole run that reached its
       verdict line (G0 below)
     - runs r04, r05, r06, r08
   * - F3
     - high
     - Power grid DRC: the M5 to M8 via stacks left M6 pads of 1.5 um across the
       tracks (M6.W.2) and bare V7 cuts (V7.M7.EN.1)
     - M6 and M7 straps, and each connection between neighbouring layers
     - drc of run r04
   * - F4
     - medium
     - 28 AHB inputs reached logic without a buffer
     - Every port is buffered after the clock tree
     - electrical of run r04
   * - F7
     - medium
     - The mutant draw caught 25 of 30 general mutants, under the bar of 26
     - New phases for the bank hash and the second record's count. The
       survivors left change no port, or only the order of relaxed writes in
       a bank, which the specification leaves open
     - test=limits, test=go_limit, mutants of run r06 (still open, 25 of 30
       after three attempts; ``doc/verification.rst``)
   * - F8
     - medium
     - Setup and hold margins of a few picoseconds, and a long path from the
       ingress reservation to the pick register
     - Each run record lists the ten worst endpoints of each mode and corner
       and what limits them
     - ``make worst-paths``, run records
   * - F9
     - medium
     - Global routing started with 26,686 tracks of overflow
     - The same M6 pads cut every horizontal M6 track under the M8 straps;
       the new grid left 116 tracks after the first pass instead of 2,446
     - global route of the back-end runs after run r03
   * - F10
     - low
     - The sign-off figures had no record
     - ``signoff run --record`` writes ``runs/signoff.csv``. Run r06 wrote it
       from the checks it judged; the whole run r08 wrote all 17 figures
     - runs r06, r08
   * - G0
     - high
     - No whole run of release 1.0 reached its verdict line: the timing audit
       of the shift mode alone ran about three hours after six timer sessions
       that ran one after another
     - Ten jobs and patience 6. At 390 MB the command's memory estimate
       admitted one timer session at a time on this database whatever the job
       count. Decap cells before plain fillers cut the fill from 803,270 to
       232,291 instances and the database to 264 MB, so both audits run side
       by side and the whole run r08 reached SIGNOFF OPEN (mutants alone) in
       3 h 34 min
     - runs r06, r08
   * - G1
     - medium
     - The grid check against the kit's DRC deck copied a sign-off check
     - Script and make step removed; the drc check of the sign-off command is
       the only DRC of record
     - drc of run r06
   * - G2
     - medium
     - README and release note cited run r05, which had no record, and some
       figures had none
     - Records for r05 (cut, no figure cited) and r06, and every figure in the
       README, release note and integration notes names a run with a record
     - runs r05, r06
   * - G3
     - medium
     - Port registers 42.7 ps from the mean arrival at SS after the clock tree,
       against 19.4 ps in r04 and the plan's 30 ps
     - Cause found: two SRAM clock buffers on one BUFx4 feed net delay the
       AHB and ordering engine leaves. Three script fixes were tried and
       rejected (SRAM skew up to 95 ps, hold misses). The fourth gives each
       SRAM group a second buffer beside the feed's driver: 9.7 ps at SS and
       7.7 ps at FF in the flow, SRAM pins within 13 ps. The clocks check
       passes at 15.2 ps at SS, 10.4 at TT and 7.6 at FF
     - runs r06, r07, r08 clocks check
   * - G4
     - low
     - The specification's power grid section described the grid before the
       M6 and M7 straps and the macro straps
     - The section follows ``flow/pdn.tcl``, with the macro strap pitch
       derived from the register files' pins
     - specification, Power grid
   * - G5
     - low
     - Thin margins: +20.5 ps setup at SS and +8.1 ps hold at FF
     - The record of the deciding run lists the ten worst paths of each mode and
       corner; in r08 setup is +29.4 ps at SS and hold +10.4 ps at FF
     - run r06 and r08 records
   * - H1
     - high
     - A build from the tree inferred no clock gates. The flow settings left
       the fewest bits of an inferred gate's enable set at 0, which turns
       inference off, while the trial builds set it to 8 by hand and the
       specification describes the inferred gates
     - The flow settings set it to 8
     - synthesis counts (``inferred_clock_gates``), run r11
   * - H2
     - medium
     - The bound of eight bits applies to the set of bits on one enable, and
       synthesis splits a set over several gates. In the trial 513 of the
       1,307 inferred gates drive 4 bits and 512 drive 5 (6,806 bits, 5.2 a
       gate). Entry 39 of scheduler table 5 has 9 bits on one enable and gets
       gates of 5 and 4 bits. 1,026 inferred gates sit behind an RTL gate, and
       two of them (AHB credit registers, 12 bits) take the same enable as
       the RTL gate in front of them, so they never stop an edge
     - The settings and the specification speak of the enable set. Nested
       gates are kept because they pay. Without them synthesis gives 136,027
       cells with 281 inferred gates, against 132,139 with them, and the
       registers' power fell by 3.5 mW on the nested build. The two idle
       gates cost two ICG cells and are left
     - run r10 trials s10 and L8 (power), run r11

   * - I1
     - medium
     - The wait of an entry event for its bank was seen 17 times in 20 bench
       runs under the review's monitor, never in test=workload, link_stall,
       limits, reset, window, go_limit, fences or latency, and never in the
       cycle before a release broadcast. A clash needs a pair that straddles
       two ingress rows, which forms only after one lane is held while both
       ports are busy
     - Cover statements in the ordering engine for a clash, a clash whose
       younger request is a publish, and a clash beside a retirement or a
       release. Under the review monitor, test=random with seeds 12 to 43
       passed, and seed 15 reaches all four cases. A directed test needs a
       change of the bench, which is locked, and the specification's limits
       allow no thirteenth bench run, so neither was added and the case stays
       open (``doc/verification.rst``)
     - seed sweep of run r12
   * - I2
     - low
     - Both new model runs have one publish a stream, where a release matched
       on the stream alone and one matched on stream and slot are the same
     - Two runs with two publishes in stream 0, with and without a fence
       (pipeline_two_publishes, pipeline_two_publishes_fence)
     - ``make model``, run r12
   * - I3
     - low
     - The Latency budget still took the whole tag from the scheduler's delay
       line
     - Cycle 8 takes the tag slot from the delay line and the stream from the
       metadata
     - specification, Latency budget
   * - I4
     - low
     - The Entry table section cited run r12, which had no record, and its
       steps add up to more than the block synthesis shows
     - Record r12. The steps are unit figures, and the block also holds the
       ordering engine's and egress's changes and a redrawn netlist
     - run r12
   * - I5
     - low
     - The worst setup path after routing ends at ``backlog_q`` (+15.3 ps at
       SS before the ECO round), and its adder still takes both lanes' arrival
       bits, of which only one can be set
     - The sum takes the bank's one event bit
     - run r12 layout
   * - I6
     - low
     - The Arrivals paragraph said a straddling pair forms only after a single
       stamp. It also forms when a queue with a backlog meets an ingress row
       of one request
     - Paragraph corrected. The workload is unaffected, since both ports send
       in every cycle
     - specification, Entry table
   * - J1
     - medium
     - With one broadcast channel, a release that waited for a retirement was
       not kept, and the next cycle's round-robin pick could pass it over
       again. In test=random seed 1 stream 22 waited twice in a row while
       streams 6 and 11 went first
     - The waiting release's stream is registered and goes out in the next
       cycle ahead of any other. The ordering engine asserts it, and the
       specification states the bound per stream
     - review monitor and the scratch monitor of run r14 (no late release in
       the 12 bench runs). Not merged
   * - J2
     - low
     - The retirement pick of a cycle in which a release waits was dropped,
       and the next pick could pass the same stream over (test=ordering)
     - The dropped pick is kept and used in the next cycle. It cannot go
       stale, since a closed head takes no writes and the fence completion
       queue only drains in between. The ordering engine asserts that it is
       still eligible
     - scratch monitor of run r14 (no late retirement, kept pick reached in
       test=ordering, limits, window, ahb and random). Not merged
   * - J3
     - low
     - The Model checking section bounded the wait on the channel, not a
       stream's wait, and named test=workload, which makes no retirement or
       release, for the held pick
     - Section rewritten with J1 and J2, naming the runs that reach both cases
     - the change's specification text in run r14. Not merged
   * - J4
     - low
     - ``model/README.rst`` did not describe the channel, its state counts were
       stale, and the rule that a waiting release stops the next retirement
       pick cannot fail with two streams (the run without it explores the same
       states)
     - README updated. The constant that switched the rule off is removed,
       and the gap is stated
     - ``make model`` on the change, run r14. Not merged
   * - J5
     - low
     - The specification quoted a unit figure from a run that had no record,
       and the claim that no register changes was not literal: the release
       flag of the broadcast is new and the release broadcast's seven flops go
     - Record r14 gives the unit runs and the register changes
     - run r14. Not merged
   * - K1
     - high
     - A fence at n = 2 on lane 0 and a write on lane 1 of one stream in one
       cycle. The write parks in the new tail, but the group clear read n
       before stamping and cleared its bucket, so after a publish a later
       write to its sector was not hit and could leave first
     - The signature clears wait for a cycle in which no request of the
       stream is stamped
     - test=ordering
   * - K2
     - medium
     - The reference model still failed two writes of one order group that
       left in different slots, so the bench failed on the change and could
       not check it
     - Reference model follows the order groups. Directed case of K1 added
     - every run
   * - K3
     - medium
     - A fence that closes a tail at a full count pushes its record like a
       publish and waits for room in the ring's write queue, which no document
       said
     - Guarantee, back-pressure cause 3, interface row and integration notes
       name it
     - test=limits
   * - K4
     - medium
     - ``sig_old`` keeps every older group's buckets until the old epochs
       retire, so two large groups behind two ordering points still hit every
       later write for a while, and a stream whose publishes keep coming at n
       of 3 or more never empties it. The specification claimed early charging
       for any number of writes
     - Early charging states the limit. Two generations of ``sig_old`` were
       not tried
     - the specification only
   * - K5
     - low
     - The guarantee's "closing fence" could be read as the fence that closes
       a tail at a full count
     - The guarantee names a fence stamped while the stream has one or two
       epochs
     - the specification only
   * - K6
     - low
     - A publish's bucket never stays in ``sig_group``, one rule was stated
       three times, one parked state could not occur, and the clear rule did
       not count writes stamped in the cycle
     - Text corrected
     - the specification only
   * - L1
     - high
     - W(bucket 0), W(bucket 3), a publish P to bucket 3's sector and a fence,
       then writes to random sectors in 70% of the cycles on port 0, with GO
       and grant 700 cycles late and port 1 busy. The fence makes n = 3, so
       writes that are not hit park up to the bank threshold while hit writes
       keep joining the tail as HOLDHEAD. An even bank fills before P's epoch
       retires and both ports are held for 138 to 544 cycles over four seeds
       of the reviewer's model (514 of 2,500 cycles in the bench on the engine
       with the fence rule alone), and for none without the fence
     - While the old depth is 1, every relaxed write is charged to the
       second, a hit one as HOLDHEAD, so it waits for exactly the publish's
       epoch and nothing parks behind the fence
     - test=fences
   * - L2
     - medium
     - Eight writes, a fence, one write and a fence, then a write every cycle
       on port 0 with GO 700. About 384 writes park until the bank flags set,
       and when the tail becomes the second they are loaded into ``go1`` on
       top of the stream's new writes, so ``go1`` reaches 1,018 and the ports
       are held for about 70 cycles (81 of 2,000 in the bench on the engine
       with the fence rule alone), and for none without the fences
     - A parked tail takes at most 64 writes before later ones are charged
       early. The guarantee names the GO counter limit, which slow GOs reach
       with or without fences
     - test=fences
   * - L3
     - low
     - ``PARK_THRESHOLD`` above about 56 lets a bank fill before its flag is
       set, and a fencing stream with slow GOs then holds both ports
     - The register's row in the interface states the bound
     - the interface only
   * - L4
     - low
     - The ``sig_group`` clear could be read as taking n and the old depth
       before the cycle's retirement, which would clear a bucket while its
       write is still unobserved in the new head
     - Text says that they are taken after the cycle's retirement, as the
       engine does
     - test=ordering
   * - L5
     - low
     - Early charging said that writes before the last publish can hit, and
       the example of Same-sector signatures said that no write waits for an
       epoch that a fence closed, which L1 showed false
     - Text corrected
     - the specification only
   * - L6
     - low
     - Two fences and then six publishes with slow GOs: the fences take two
       of the eight epochs, so the sixth publish needs a ninth and holds both
       ports, which the guarantee's exceptions did not name
     - The guarantee names a later publish that needs a ninth epoch
     - the specification only
   * - N1
     - high
     - Eight writes to bucket 0, a fence, a publish P1 to bucket 1, eight
       writes to bucket 2 and a publish P2 to bucket 1, then writes to random
       sectors in 70% of the cycles with GO 700 cycles late and port 1 busy.
       P1 is stamped at n = 2 and hands ``go2`` to the next epoch, which P2
       closes, so every later write parks. ``go2`` was freed when P1's epoch
       became the head but never reached the tail, whose writes stayed PARKED
       until P1's epoch retired: 758 to 782 held cycles over four seeds of
       the reviewer's model, none without the fence, 37 to 158 on release 1.7
     - The retirement that frees ``go2`` hands it to the open tail while the
       old depth stays 2 or more, with the tail's write count, and its
       broadcast names the tail's slot as the second, so the tail's PARKED
       entries wake. The model then gives 42 to 52 held cycles, which the
       guarantee's exception for a busy ``go2`` names
     - test=fences
   * - N2
     - low
     - The text freed ``go2`` only in the cycle after the retirement, so a
       publish stamped in the retirement's cycle would leave its later writes
       parked
     - ``go2`` is free for the requests stamped in that cycle, as the engine
       does
     - test=window
   * - N3
     - low
     - The guarantee did not name a fence at a full count that closes go2's
       epoch, Early charging did not say how long the writes behind a busy
       ``go2`` wait, and the GO counter limit did not count writes that park
       at an old depth of 2 or more past the cap of 64
     - Text corrected
     - the specification only
   * - N4
     - low
     - The change adds 15 bits a tracker (``go2``, its slot, valid bit and
       full flag) and removes the early flag, 560 flops for 40 trackers,
       against a cell goal that is already missed
     - The cost is stated under Power and area and measured by unit synthesis
     - the specification only
   * - O1
     - medium
     - The change stated only its flops. A counter, counted bit and full flag
       for each of the eight slots (3,240 flops) cost about 28,000 cells at
       unit synthesis of the ordering engine, which would put the block over
       the bar of 150,000 cells
     - The counted tail keeps ``go2``, and closed counted epochs keep their
       counts in five decrement-only counters by position, with no full flag.
       Unit synthesis gave 58,179 cells against 43,993 for release 1.8. A
       publish on lane 1 waits a cycle behind a lane 0 request of its stream
       that opens a counted tail, so one count a cycle moves
     - unit synthesis, the size check of the release's run
   * - O2
     - low
     - The text did not say that a counter is cleared when its count moves
       into ``go1``. A stale count in a later counted epoch of the same slot
       would keep that epoch from retiring
     - The counter is cleared with its flag and valid bit
     - the ordering engine's assertions, test=fences
   * - O3
     - low
     - "The full flag moves with it" read as a copy of the flag register. A
       count of 1,017 with four increments on their way would leave go1's
       flag clear and let two more writes join, wrapping ``go1``
     - go1's flag is formed from the count that it takes
     - test=go_limit
   * - O4
     - low
     - The model section still described ``go2`` with its hand-over and a
       bench figure for a cycle that no longer exists
     - Rewritten for the counted epochs
     - the specification only
   * - O5
     - low
     - Smaller text faults: early charging referred to rules below that stood
       above, the GO counter limit still let hit writes park past the cap of
       64, a closed count was said to only fall although increments can
       still arrive for two cycles, and the unexpected-message rows did not
       name a counted epoch whose counter is zero
     - Text corrected
     - the specification only

Two points were noted that are not faults. The two spines take more than half
of the horizontal tracks on M4 and M6 in the planned 75 um channel, so
congestion is read at global placement and global route of the first
floorplan. The derived die has a channel of about 111 um, and the global route
of the first placement (run r02) had no overflow. The throughput argument needs
writes spread over at least four banks, and both ports writing one sector every
cycle is held by the bank-full cause, as the specification's section Throughput
states.
