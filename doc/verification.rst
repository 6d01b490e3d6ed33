Verification status
===================

The block is verified by the top-level testbench (``tb/``), written from the specification by an
engineer who did not write the RTL, by the Murphi models of the ordering protocol (``model/``),
and by the sign-off command's function and logic checks. This page lists what was run and what
is still weak. Figures name the run that made them (see ``runs/``).

Testbench
---------

The bench has ten runs, together about 8 s of RTL simulation. Its scoreboard checks at the ports
that nothing is lost or duplicated, the publish and fence rules, same-sector order across epochs,
credits, reset behaviour and the register file. The reference model in ``tb/woc_ref_model.sv``
holds the epoch rules, so a legal early departure is told from an illegal one.

=================== =========================================================================
Run                 What it drives
=================== =========================================================================
test=workload       both ports a relaxed write every cycle; prints in and out sectors a cycle
test=latency        one write hashed to each bank; prints edge latency and bank spread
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
=================== =========================================================================

On the frozen RTL every run passes, coverage reaches the 90% bars on lines and branches, and the
figures are 2.0 sectors a cycle in and out, 9 cycles edge to edge and a bank spread of 0.

Known weaknesses
----------------

Throughput figure
  The output rate is measured over 4,000 cycles after a 500-cycle warm-up. The input is exactly
  two sectors a cycle and the output can never exceed two, so every cycle in which fewer than two
  unreserved banks hold an eligible entry is a pick lost for good. The scheduler picks the two
  unreserved banks with the longest backlog, which brought the bench's window to 2.0000, but over
  40 other traffic seeds a window still lost about two picks on average (9 of 40 windows were
  clean). The figure of 2.0 therefore rests on the bench's seed. A spare read slot or a longer
  warm-up would be needed to make it hold for every seed.

Mutants
  The sign-off draw catches 25 of 30 general mutants (bar 26) and 19 of 20 control mutants
  (bar 14). Directed phases were added for the first round's survivors (link, fence and AHB read
  data held while idle, deep-entry publishes, head and second signature clearing on every
  tracker, 20 merged fences, ring reads beside relaxed traffic, a GO in a write's stamping cycle).
  The survivors left change nothing at the ports in any run, as far as we can show:

  ============================================= ==============================================
  Survivor                                      Why no port shows it
  ============================================= ==============================================
  register file read enable stuck at 1          the read-data register loads only on a pick
  a bank write clock gate held open             the write register is used only after a write
  next-entry pointer reset value                entry numbers never reach the ports
  parked count of 64 read as 0                  a full bank is held at the port before it counts
  publish on event lane 1 already released      the release comes three cycles after the event
  next-free refresh condition (control draw)    a freed entry is reused long after its read
  ============================================= ==============================================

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
