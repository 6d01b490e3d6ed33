Verification status
===================

The block is verified by the top-level testbench (``tb/``), written from the specification by an
engineer who did not write the RTL, by the Murphi models of the ordering protocol (``model/``),
and by the sign-off command's function and logic checks. This page lists what was run and what
is still weak. Figures name the run that made them (see ``runs/``).

Testbench
---------

The bench has eleven runs, together about 8 s of RTL simulation. Its scoreboard checks at the ports
that nothing is lost or duplicated, the publish and fence rules, same-sector order across epochs,
credits, reset behaviour and the register file. The reference model in ``tb/woc_ref_model.sv``
holds the epoch rules, so a legal early departure is told from an illegal one.

=================== =========================================================================
Run                 What it drives
=================== =========================================================================
test=workload       both ports a relaxed write every cycle; prints in and out sectors a cycle
test=latency        one write hashed to each bank from each port; prints edge latency, bank
                    spread and a ``LATENCY`` line for each bank
test=ordering       publish and fence mixes, slow and reordered GO, early and late grants,
                    cross-port order, same-sector writes across epochs
test=fences         more fences than the ring holds behind slow GO, a fence-heavy stream beside
                    a relaxed one, aliased IDs (for example 21 and 61) with fences
test=limits         full banks, zero credits, publishes on same-parity streams every cycle,
                    ready toggling, a hot line
test=reset          reset in mid-traffic, at the minimum length, repeated, with an access on
                    every port in the first cycle after it
test=ahb            every register, write-one-to-clear, counters, bus wait states, error bits
test=window         a write stamped parked in the cycle its epoch is activated, at each offset
test=random (x2)    random mixes of everything, seeds 1 and 2
test=go_limit       1,030 writes of one epoch with every GO held, then a fence, then the GOs
=================== =========================================================================

The latency run prints one line per bank, for example
``LATENCY bank=3 edge_cycles=9 pick_to_east_cycles=4``, so that the gate-level logs give a table
by bank. The edge latency is the slower of the two ports. The pick is not visible at the ports, so
the pick-to-east figure is derived from port timing: the edge latency less the four cycles from
acceptance to the earliest pick (specification, Latency budget) and less the cycle in which the
east output register drives the pins. A write that is picked late would therefore show up as a
longer pick-to-east path.

The go_limit run holds every GO of stream 9 while 1,030 relaxed writes join its open head, more
than the 10-bit GO counter can count. A fence follows the last write. Once every write is in, or
once ready has been low for 64 cycles, the GOs are released. The run fails if a write is lost or
sent twice, if the fence completes before the last GO of its epoch, or if a counter register or
``STATUS`` disagrees at the end. Ready may fall while the GOs are held, because a write that would
take a GO counter past its maximum is to wait at the ports until GOs come back. On the frozen RTL
the run fails, because the counter wraps (see Known weaknesses). ``+go_writes=N`` changes the
number of writes.

On the frozen RTL every run except go_limit passes, coverage reaches the 90% bars on lines and branches, and the
figures are 2.0 sectors a cycle in and out, 9 cycles edge to edge and a bank spread of 0.

Known weaknesses
----------------

GO counter limit
  On the frozen RTL the go_limit run fails. The ordering engine's own assertion stops it in cycle
  534, at the 1,024th write (``woc_order: head GO counter wrapped``). With the simulator told to
  carry on past errors, the bench's checks fail as well: the head counter ends at 6 instead of
  1,030, so the fence completes in cycle 582 after six GOs while the last GO comes in cycle 1,088,
  and at the end ``GO_COUNT`` reads 6 against 1,030 and ``STATUS.BAD_GO`` is set. The run is meant
  to pass once a write that would take a GO counter past its maximum is held at the ports. That
  back-pressure path cannot be exercised until then. With 1,000 writes the run passes on the
  frozen RTL.

Throughput figure
  The output rate is measured over 4,000 cycles after a 500-cycle warm-up. The input is exactly
  two sectors a cycle and the output can never exceed two, so every cycle in which fewer than two
  unreserved banks hold an eligible entry is a pick lost for good. The scheduler picks the two
  unreserved banks with the longest backlog, which brought the bench's window to 2.0000, but over
  40 other traffic seeds a window still lost about two picks on average (9 of 40 windows were
  clean). The figure of 2.0 therefore rests on the bench's seed. A spare read slot or a longer
  warm-up would be needed to make it hold for every seed.

  ``make throughput-seeds`` runs the workload for the bench's seed and for seeds 1 to 20, prints
  both rates for each with their minimum and mean, and fails when a seed sends fewer sectors a
  cycle than the locked goal of the output rate. The workload takes ``+seed``, ``+warm_up`` and
  ``+window`` (500 and 4,000 cycles unless given). On the frozen RTL it fails. In the four-state
  simulator that make uses, seeds 1 to 19 and the bench's own seed 0 fall short (lowest 1.9990,
  mean of seeds 1 to 20 is 1.9994) and only seed 20 gives 2.0000. Sign-off's two-state runs give
  2.0000 at seed 0 but still fall short on 16 of seeds 1 to 20 (lowest 1.9980, seed 4). Why the
  two simulators differ by a few sectors a window at the same seed is not yet known.

Mutants
  The sign-off draw catches 25 of 30 general mutants (bar 26) and 19 of 20 control mutants
  (bar 14). Directed phases were added for the first round's survivors (link, fence and AHB read
  data held while idle, deep-entry publishes, head and second signature clearing on every
  tracker, 20 merged fences, ring reads beside relaxed traffic, a GO in a write's stamping cycle).
  The survivors left are below. The sign-off command's equivalence analysis decided none of them
  within its time limit, so none is proved equivalent and each counts as a survivor. We looked at
  each for a port or register that could show it:

  ============================================= ==============================================
  Survivor                                      Why no test shows it
  ============================================= ==============================================
  register file read enable stuck at 1          the read-data register loads only on a pick,
  (bank 1)                                      and the read spine passes only valid banks
  a bank write clock gate held open (bank 2)    the write register is used only after a write
  next-entry pointer reset value                allocation starts at entry 4 instead of 0,
                                                which only reorders picks within a bank
  parked count of 64 read as 0 (bank 4)         a write being stamped holds a free entry of
                                                its bank, so the count the flag sees is at
                                                most 63
  publish on event lane 1 already released      the release comes three cycles after the event
  (bank 1)
  next-free refresh condition (control draw)    a freed entry becomes the next entry sooner,
                                                which only reorders picks within a bank
  ============================================= ==============================================

  The two allocation survivors do reach the ports, as a different order of relaxed writes leaving
  one bank. The specification leaves that order open, so a test that pinned it would fail a legal
  design, and we have written none.

  The general bar therefore stays open in ``signoff/pending``. The ``stamp_cycle_go`` phase
  sends a GO before its write has left the link, which the host contract forbids, so it tests
  behaviour outside the contract.

Models against the RTL
  The pipeline model checks the rule that a stream retires the cycle after a closing request,
  while the RTL retires and stamps the same stream in one cycle, retirement first. That case is
  covered by the RTL's own directed tests and by the bench's random runs, not by the model. The
  RTL's arrival queue (six shared entries, hold at three) is not the exact structure that the
  model passed.

Gate-level runs
  The sign-off command runs every bench run on the synthesized and on the final netlist from
  three random starts and from all ones. Our own latency check reads the figures of those runs.
