r12: the scheduler's entry table, measured and rebuilt
======================================================

Release 1.3 (run r11) met every limit of the specification but missed the two recovery goals:
135,404 synthesized cells against 111,000 and 51.7 mW of standard-cell power against 50.5 mW.
No synthesis setting had moved the cell count (run r10), and the census of r09 put most of the
cells in the scheduler. This run measured the scheduler and the ordering engine on their own,
tried three designs of the entry table at unit synthesis, reviewed the chosen one before its RTL,
and built it through layout. The unit runs use ``make unit`` (``flow/unit.mk``,
``constraints/unit.sdc``) with the block's synthesis settings.

Census
------

Each unit was synthesized as its own top. The scheduler's parts were found by cutting one part
at a time out of a copy of the RTL and by a census of which registers each cell feeds. The
ordering engine's parts come from that census alone, because its parts share the stamping lanes.

======================================================= ========= ========= ======
Part                                                    Cells     Registers Share
======================================================= ========= ========= ======
Scheduler                                               64,328    6,577     100%
Entry flops with their 1,032 clock gates                7,176     6,144     11%
Broadcast compares and rules                            22,619              35%
Rest of the entry next state (reset, pick, lane select) 7,874               12%
Two write paths                                         6,893               11%
Round-robin grant, encoder and opcode                   8,508               13%
Bypass, eligibility, event and pick decode              6,932               11%
Picked-tag read                                         3,477               5%
Backlog and parked counts                               2,106     200       3%
Bank choice, credits, pick register, delay line         2,068     160       3%
Ordering engine                                         35,992    6,514     100%
Per-stream state and its next state                     15,984    4,888     44%
Stamping lanes and effective state (shared)             11,854              33%
GO counters                                             4,034     918       11%
Rest (arrival queue, events, retire, release, queues)   4,120     708       11%
======================================================= ========= ========= ======

The cut parts overlap a little (the lane select into the state is in two rows), and the counts of
small parts move by several hundred cells with the clock that synthesis aims at, so the rows are
approximate. About 125 cells of the scheduler belong to each of the 512 entries.

Three designs
-------------

============================================================ ========= ============
Design (scheduler at unit synthesis)                         Cells     Estimate
                                                                       WNS (ps)
============================================================ ========= ============
Release 1.3                                                  64,328    -93.8
1. Pick trees and a saturating backlog adder                 64,703    +10.1
2. One write path, pick trees, release by stream, tag slot   50,592    +1.8
3. As 2, with one broadcast channel for retire and release   47,391    +5.8
============================================================ ========= ============

Design 1 only changes shared logic. The pick trees save 780 cells, but synthesis already builds
the population count from full adders, and the hand-built saturating adder costs more than it
saves.

Design 2 changes what each entry holds. The ordering engine stamps at most one entry event a
bank in a cycle, so an entry needs one write path (7,872 cells at its step). A release is matched
on the stream alone (2,145 cells), and the table reads back only the slot of the tag, whose
stream now comes from the metadata word (2,939 cells). The steps are described in the
specification's section Entry table. The ordering engine grows by 515 cells at unit synthesis
(35,992 to 36,507), which is within the redraw of a text change.

Design 3 was measured by sharing the stream compare between the two broadcasts in a copy of
design 2. It is not taken. It needs the ordering engine never to send a retirement and a release
in one cycle, so one of them must wait for the other, with a rule that keeps releases from
starving behind a run of retirements, and that rule would need its own model runs and review for
3,201 cells.

Design 2 was reviewed before its RTL was committed (``doc/design_review.rst``, I1 to I6), and
the pipeline model was changed and run first (``make model``, ``model/README.rst``).

Block
-----

A change of the RTL redraws the netlist by a percent or two either way, as synthesis's own help
says of a text change, so a change must be well above that to count. Design 1 in the whole
block gave 138,334 cells, 2,912 more than release 1.3, although the unit was nearly unchanged.

=================================== ============ ============
Figure                              r11          r12
=================================== ============ ============
Synthesized cells (with macros)     135,422      121,505
Registers                           24,327       24,348
Synthesis estimate WNS at SS        -160.8 ps    -69.3 ps
Setup WNS at SS after routing       +18.0 ps     +39.2 ps
Hold WNS after routing, SS / FF     +7.2 / +3.0  +23.9 / +9.4
Hold WNS after the ECO stage        +3.0 ps      +9.6 ps
Hold cells in the final netlist     12,001       10,508
Cell area after routing             21,843 um2   20,034 um2
Router violations                   0            0
=================================== ============ ============

The figures are the flow's own. The registers grew by 21: the scheduler and the ordering engine
lost 39 (tag stream bits of the delay line and the release slot), and the banks and the read
crossbar kept 60 metadata stream bits that nothing read before. The worst setup path is no longer
the backlog count (review row I5).

The layout of this build was checked by the sign-off command in a folder of its own
(``signoff run --only power,slack,electrical,clocks``). The clocks check had not ended after
20 minutes and was stopped, so the port skew is left to the whole run r13::

    PASS  power        3 of 3 items passed, 865 s
    PASS  electrical   13 of 13 items passed, 936 s
    PASS  slack        36 of 36 items passed, 937 s

============================== ========= ========= ========= ========= ========= =========
Slack (ps)                     SS setup  TT setup  FF setup  SS hold   TT hold   FF hold
============================== ========= ========= ========= ========= ========= =========
func, r11                      +28.5     n/a       n/a       +5.4      +7.0      +2.9
func, r12                      +39.2     +144.2    +197.5    +24.8     +18.4     +6.9
shift, r12                     +57.1     +160.1    +221.0    +24.8     +18.4     +6.9
============================== ========= ========= ========= ========= ========= =========

The worst hold at FF is now at a data macro's input pin in bank 7, and the input ports keep the
10 ps that the ECO round gives them.

Power of ``test=workload`` at TT, split by the census script of run r09 (mW):

=================== ======== ========
Group               r11      r12
=================== ======== ========
Registers           20.6     20.2
Logic               18.7     18.3
Clock network       12.5     11.3
Standard cells      51.7     49.9
Macros, Liberty     24.7     24.6
power_mw            129.37   127.46
=================== ======== ========

``power_mw`` adds the limits' 53.0 mW of full-activity SRAM power to the Liberty figure. The
power goal (128.2 mW, that is 50.5 mW for the standard cells) is met on this layout. The cell
goal of 111,000 is not, as the block comes to 121,487 synthesized cells without its macros.

What limits the count
---------------------

The broadcast compares are still the largest part of the scheduler, about 40 cells an entry for
a stream and two slot compares against the retirement and a stream compare against the release.
Design 3 would take the release compare away, and a table that keeps no stream in its entries
would need the wake-up to come from the ordering engine entry by entry, which the engine cannot
name. In the ordering engine, the per-stream records and their next state (15,984 cells) and the
stamping lanes (11,854) are the next candidates, and neither was changed here.

Macro clock arrival
-------------------

Hold cells switch with their sources, so we also judged whether an earlier macro clock would
save power. On the layout of r11 the 12,001 hold cells take 1.17 mW in all, and the 3,270 in
front of macro inputs 0.48 mW. Setup into the macros at SS is at least 77.6 ps (median 611 ps),
so the macro clocks could move 20 to 40 ps earlier. Three trials from r11's placement set the
SRAM feed's aim (a trial setting of the clock tree step) and were measured by the sign-off power
check:

============ ============ ================ ================ ============== ============
Trial        Aim, levels  Hold cells       Setup WNS SS     Hold SS/FF     Standard
             (ps)         (macro inputs)   after routing    final          cells (mW)
============ ============ ================ ================ ============== ============
r11          0, 3         12,001 (3,270)   +18.0            +7.2 / +2.9    51.70
T1           -20, 6       11,262 (2,634)   +20.9            +21.7 / +10.2  51.59
T2           -40, 6       10,495 (1,672)   +15.3            +16.6 / +9.7   51.66
T3           0, 6         11,616 (2,732)   +6.5             +16.7 / +9.6   51.64
============ ============ ================ ================ ============== ============

The hold cells go as planned, but the standard-cell power moves by 0.04 to 0.11 mW, no more
than it moves between two layouts of the same netlist, because all the hold cells together take
a little over 1 mW. We left the clock tree as it is. The entry table took 1.8 mW off instead.

Verification
------------

On the RTL of this run, in folders of their own (``signoff run --only design,bench,coverage,mutants``
and ``make model``):

* bench 15 of 15, with 2.0 sectors a cycle in and out, edge latency 9 at every bank and spread 0;
* coverage 3 of 3;
* mutants 26 of 30 and 19 of 20 (survivors in ``doc/verification.rst``);
* every model run ends as expected, the new ones included (``model/README.rst``);
* ``make views-compare`` on this layout: 24 of 24 arcs within 2 ps at SS and FF.

The review's monitor (review rows I1 to I6) compared each bank's pick with the rule of release
1.3 in about 350,000 bank cycles, every release with the entries of its stream and every link tag
with the table's stream, with no difference, over the twelve bench runs and random seeds 3 to 11.
Random seeds 12 to 43 pass under the same monitor, and 15 of them reach the wait of an event for
its bank.

Not run
-------

Equivalence, the rtl check, gate-level simulation, DRC, LVS and IR drop of this layout were not
run here; the whole sign-off of release 1.4 (run r13) runs them. Design 1 and design 3 went
through unit synthesis only. The unit steps of the Entry table section were each measured once,
and a text change redraws the netlist by a percent or two.
