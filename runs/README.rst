Runs
====

Each run that decided something has a record in its own folder, with the layout picture and short
excerpts of the reports. Figures are at the SS corner (0.63 V, 100 C) with 5% OCV, 10% on the
typical-only macros and 30 ps of setup uncertainty, unless the record says otherwise.

===== ====================== ============ ========== ========== ========== ======== ========= ==============
Run   Stage reached          Setup WNS    Setup TNS  Hold WNS   Overflow   DRC      Area      Record
                             (ps)         (ps)       (ps)       (GR)       (router) (um2)
===== ====================== ============ ========== ========== ========== ======== ========= ==============
r01   synthesis              n/a          n/a        n/a        n/a        n/a      35,279    r01_first_synthesis
r02   placement and repair   -5.8         -11.1      not run    0          n/a      68,405    r02_first_place
===== ====================== ============ ========== ========== ========== ======== ========= ==============

Area is the synthesized cell and macro area for r01 and the die area for the layouts.
