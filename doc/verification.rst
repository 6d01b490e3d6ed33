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
  The sign-off draw catches 18 of 30 general mutants (bar 26) and 17 of 20 control mutants
  (bar 14). The general survivors are listed below. Some change nothing at the ports under any
  traffic that the specification allows (a register file read enable held on, a clock gate's
  test enable held on), and the others need sharper directed cases.

  ======================================================== =====================================
  Survivor                                                 Why the bench misses it
  ======================================================== =====================================
  scheduler entry state after an ownership pick            needs a release racing the pick
  register file read enable stuck at 1                     extra reads change no port
  AHB read data loaded on a write                          bench reads hrdata only on reads
  east output gate enable always on                        bench ignores link data when idle
  bank clock gate test enable stuck at 1                   gate open changes no port
  publish opcode on event lane 1                           needs two publishes in one cycle
  constant bit in the ingress next-entry write             allocation order is not visible
  parked count bit 6                                       needs a park threshold above 63
  pending second-epoch increments in second_nonzero        needs a GO racing an increment
  head and second sum-zero compares                        needs a GO racing an increment
  second-epoch fence count bit 4                           needs 16 or more merged fences
  lane 1 head increment select                             needs two head writes of one stream
  ======================================================== =====================================

Models against the RTL
  The pipeline model checks the rule that a stream retires the cycle after a closing request,
  while the RTL retires and stamps the same stream in one cycle, retirement first. That case is
  covered by the RTL's own directed tests and by the bench's random runs, not by the model. The
  RTL's arrival queue (six shared entries, hold at three) is not the exact structure that the
  model passed.

Gate-level runs
  The sign-off command runs every bench run on the synthesized and on the final netlist from
  three random starts and from all ones. Our own latency check reads the figures of those runs.
