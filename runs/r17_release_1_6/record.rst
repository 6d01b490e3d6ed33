r17: release 1.6 candidate, whole sign-off run not ended
========================================================

Commit d035d83 in a clean clone. ``make signoff SIGNOFF_RECORD=--record`` built the block from
synthesis to GDS and the hand-off views in 10 minutes (12:08 to 12:18) and started the whole
sign-off at ten jobs. That first start was stopped by the kernel's out-of-memory killer at 12:37,
19 minutes in, while the landing checks ran beside it in another clone (the command's own process
was killed, with about 14 GB, and our own checks then failed on the missing reports). The command
was started again in the same clone at 12:43 with nothing else running, and ``make`` found the
layout and views up to date, since no input had changed.

When this record was written (16:31, 3 h 48 min after the restart), the command had not ended: the two SDC audits, which
decide the sdc, constrained, exceptions and clocks checks, were still running, so the run has no
verdict line, ``runs/signoff.csv`` was not rewritten, and our own checks after the command had not
run. Every check that had ended had passed. The block is therefore not signed off, and these
results are not a release.


Lines of the run that had ended (``build/signoff/termite_woc``), notes left out. The lock check
compares the limits with a locked copy that the clean clone did not have beside it, and was not
applicable::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 77 s
    PASS  placement    4 of 4 items passed, 122 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  structure    7 of 7 items passed, 148 s
    PASS  crossings    4 of 4 items passed, 628 s
    PASS  equiv        6 of 6 items passed, 750 s
    PASS  grid         7 of 7 items passed, 1007 s
    PASS  bench        15 of 15 items passed, 1254 s
    PASS  coverage     3 of 3 items passed, 1580 s
    PASS  gatesim      24 of 24 items passed, 2166 s
    PASS  power        3 of 3 items passed, 2220 s
    PASS  lvs          7 of 7 items passed, 2307 s
    PASS  macros       15 of 15 items passed, 2396 s
    PASS  electrical   13 of 13 items passed, 2451 s
    PASS  parasitics   3 of 3 items passed, 2455 s
    PASS  slack        36 of 36 items passed, 2463 s
    PASS  corners      11 of 11 items passed, 2465 s
    PASS  ir           2 of 2 items passed, 2729 s
    PASS  rtl          7 of 7 items passed, 3011 s
    PASS  drc          3 of 3 items passed, 3084 s
    PASS  mutants      2 of 2 items passed, 3344 s
    PASS  routing      6 of 6 items passed, 3772 s

The mutant survivors are 4, 21 and 22 (general) and 103 (control). The rtl check notes that 100
of 77,575 compare points rest on 20,000 random cycles. The DRC deck ran on 139 of the die's 693
windows.

Figures
-------

The synthesized netlist and the final DEF (without its header) are those of the released layout
of run r16 byte for byte, so the r16 trials on that layout give its slack and power. The IR drop
and the database come from this run.

===================================== ====================== ======================
Figure                                r15 (1.5)              r16 and r17
===================================== ====================== ======================
synth_cells                           121,487                123,345 (123,363 with
                                                             the macros)
Setup slack, SS / TT / FF (func)      +39.2 / +144.2 /       +28.8 / +136.1 /
                                      +197.5 ps              +187.3 ps (r16)
Hold slack, SS / TT / FF              +24.8 / +18.4 / +6.9   +21.4 / +12.9 / +4.5
                                      ps                     ps (r16)
power_mw (TT, test=workload)          127.46 mW              127.46 mW (r16)
Static IR drop, VDD / VSS             0.89% / 0.61%          1.21% / 0.63% (r17)
Sign-off database (final.odb)         230.5 MB               227.3 MB (r17)
Mutants, general / control            26 of 30, 19 of 20     27 of 30, 19 of 20
                                                             (r17)
===================================== ====================== ======================

The layout is that of ``runs/r16_order_groups/layout.png``.

Not run
-------

The sdc, constrained, exceptions and clocks checks had not ended, and neither had the goals,
record and our own checks after the command (scan flush, four-state, SLVT share, latency table,
Liberty comparison).
