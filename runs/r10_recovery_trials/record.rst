r10: recovery trials on synthesis, the macro clocks and the dont-use list
==========================================================================

Release 1.2 (run r08) spends 56.1 mW of ``test=workload`` power at TT in the standard cells and
73.6 mW of Liberty power in the macros, and synthesis gives 138,804 cells (record of r09). We
judged each lever of the recovery first on synthesis alone, and then on three layouts built
through routing, ECO and fill, each timed by the flow and measured by the sign-off power check
(``signoff run --only power``) in a folder of its own. The trials started from commit 3133014
with the changes of the commits that follow it, set on the command line where they were not yet
committed.

Synthesis trials
----------------

Each trial is one synthesis at SS with the settings named. Trials s1 to s7 have the RTL of
release 1.2, s10 to s12 the RTL with the gated macro clocks. The slack is synthesis's own
estimate of the layout. Cell counts are synthesis's own and include the 18 macros, which the
sign-off figure ``synth_cells`` leaves out (138,786 in r08).

===== ================================================ ========= ======== ==============
Trial Settings                                         Cells     Inferred Estimate
                                                                 gates    (ps)
===== ================================================ ========= ======== ==============
r08   stock dont-use list, no inferred gates           138,804   0        +2
s1    every xp cell allowed                            142,249   0        -152
s2    gates for enable sets of 8 bits or more          132,229   1,307    -44
s3    as s1 and s2                                     132,884   1,307    -198
s4    gates from 4 bits                                133,474   1,410    -162
s5    gates from 16 bits                               137,201   142      +3
s6    as s2, with the xp inverting cells of the list   135,303   1,307    -180
s7    as s2, area first (``goal area``)                132,229   1,307    -44
s10   as s2, no gate behind an RTL gate, macro gates   136,027   281      +4
s12   as s6, macro gates (the netlist of trial L8x)    135,422   1,307    n/a
===== ================================================ ========= ======== ==============

Gates from 8 bits give the fewest cells. Synthesis splits a set of eight or more bits over
gates of four or five, so 513 of the 1,307 gates of s2 drive 4 bits and 512 drive 5. With
every xp cell allowed (s1, s3) synthesis loses the clock by about 150 ps on the paths from the
ordering engine's event registers into the scheduler, gives up the period
and grows. The area goal builds the balanced netlist again and keeps it, byte for byte. No
setting took the cell count near the goal of 111,000. The AO32 cells (22,596 in r08) are
mostly the scheduler's per-entry compares and other logic, not hold multiplexers (record of
r09), and the inverters after registers feed a mean of four readers each. A smaller count
needs the scheduler's entry table built anew in the RTL, which this release does not do.

Layout trials
-------------

All three were built with the layout settings of release 1.2 and timed by the flow (setup at
SS, hold at SS and FF, after the ECO stage). ``routed_l8x.png`` is trial L8x after routing and
fill.

=========================================== ============ ============ ============ ============
Figure                                      r08          L8           L8m          L8x
=========================================== ============ ============ ============ ============
Inferred gates (bits from 8)                no           yes          yes          yes
Macro clocks gated                          no           no           yes          yes
Thin inverting cells (xp) allowed           no           no           no           yes
Synthesized cells                           138,804      132,229      132,139      135,422
Setup WNS at SS after routing               +21.8 ps     +16.1 ps     +10.5 ps     +18.0 ps
Hold WNS after the ECO stage                +11.2 ps     +10.9 ps     +11.3 ps     +3.0 ps
Router violations                           0            0            0            0
Hold buffers at the clock tree              5,854        5,422        6,008        7,800
Port registers from the mean, SS / FF       9.7 / 7.7    10.9 / 10.5  15.4 / 13.5  10.8 / 11.3
Macro clock pins from the mean, SS          -3.3..+12.9  -18.3..+2.5  -12.6..+20.5 -10.4..+38.2
Power of test=workload at TT                182.7 mW     180.4 mW     131.7 mW     129.4 mW
Macros, Liberty part                        73.6 mW      73.5 mW      24.7 mW      24.7 mW
Standard cells                              56.1 mW      53.8 mW      54.0 mW      51.7 mW
Registers                                   24.0 mW      20.5 mW      20.5 mW      20.6 mW
Logic                                       21.3 mW      21.6 mW      21.6 mW      18.7 mW
Clock network                               10.8 mW      11.7 mW      11.9 mW      12.5 mW
Database of the final DEF                   264.3 MB     255.1 MB     254.6 MB     259.0 MB
=========================================== ============ ============ ============ ============

The r08 clock figures are those of r07, whose layout r08 kept. The power groups come from
``census.py`` of the r09 record run on each trial's power table, and the database is the one
that the sign-off command wrote from the final DEF.

The inferred gates take 3.5 mW off the registers and add 0.9 mW to the clock network, where
the 1,307 ICGs and the deeper tree sit. Gating the macro clocks takes 48.9 mW off the macros,
because a macro now spends its clock energy only in the cycles in which it is enabled. The
register files fall from 44.4 mW to a few milliwatts each in total, and the ring SRAMs, which
are seldom used, to 0.26 mW together. The thin inverting cells take 2.9 mW off the logic,
because their inputs load the nets less, for 3,283 more cells and 1,592 more hold buffers.
They routed with no violation, and hold after the ECO stage kept 3.0 ps at FF.

What we kept
------------

Release 1.3 takes all three levers, which is trial L8x: the inferred gates, the gated macro
clocks and the dont-use list of ``flow/flow.mk``, which allows the thin inverting cells that
synthesis took in s6 and states a reason for each cell it leaves out. The list keeps the
cells that the trial did not route (three-level and five-input gates, the weakest drives) and
the hold cells out. We took the power over the cell count because neither layout comes near
the cell goal, while the thin cells bring the standard cells 2.3 mW nearer to theirs.

Neither target is met. The standard cells take 51.7 mW against 50.5 mW, and synthesis gives
135,422 cells against 111,000. Both are listed in ``signoff/pending`` with these figures.

Not run
-------

* Layouts of s1 and s3 (every xp cell), of s4 and of s10: their synthesis results ruled them
  out.
* Sign-off checks of the trials other than power. The equivalence and rtl checks passed on
  trial L8's netlists (``--only rtl,equiv``, 70 of 77,024 compare points on random cycles).
  The mutants check ran once on the RTL with the gated macro clocks, before a whitespace change
  in ``rtl/woc_bank.sv``: its general draw passed the bar, with survivors 4, 15, 22 and 23 and
  101 of the control draw, and it asked for the pending row to be removed. A run of slack and
  electrical on L8x was stopped unfinished when the release run r11 began, which times the same
  layout.
* No RTL change to the scheduler's entry table or to the ingress registers.
