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
r03   route, GDS, sign-off   +22.0        0          +4.3       0          0        64,704    r03_first_route
r04   whole sign-off, cut    +12.9        0          +4.8       0          0        64,705    r04_whole_signoff
r05   whole sign-off, cut    +18.3        0          +8.9       0          0        64,705    r05_release
r06   sign-off in parts      +18.3        0          +8.9       0          0        64,705    r06_release_1_1
r07   SRAM clock feed        +21.8        0          +11.2      0          0        64,705    r07_sram_clock_feed
r08   whole sign-off, OPEN   +21.8        0          +11.2      0          0        64,705    r08_release_1_2
r09   census of r08          n/a          n/a        n/a        n/a        n/a      n/a       r09_recovery_baseline
r10   recovery trials (L8x)  +18.0        0          +3.0       0          0        64,705    r10_recovery_trials
r11   whole sign-off, OPEN   +18.0        0          +3.0       0          0        64,705    r11_release_1_3
r12   entry table, layout    +39.2        0          +9.6       0          0        64,705    r12_entry_table
r13   whole sign-off, OPEN   +39.2        0          +9.6       0          0        64,705    r13_release_1_4
r14   designs, routed trial  +7.4         0          +8.2       0          0        64,705    r14_ordering_engine
r15   whole sign-off, OPEN   +39.2        0          +9.6       0          0        64,705    r15_release_1_5
r16   order groups, trials   +10.9        0          -16.2      0          0        64,705    r16_order_groups
r17   whole sign-off, cut    +10.9        0          -16.2      0          0        64,705    r17_release_1_6
r18   whole sign-off, cut    +10.9        0          -16.2      0          0        64,705    r18_release_1_6
r19   whole sign-off, OPEN   +10.9        0          -16.2      0          0        64,705    r19_release_1_6
r20   fence rule, parts      +26.1        0          -24.6      0          0        64,705    r20_fence_rule
r21   third counter, parts   +21.6        0          -23.0      0          0        64,705    r21_third_counter
r22   counted epochs, parts  +10.2        0          -26.0      0          0        64,705    r22_counted_epochs
===== ====================== ============ ========== ========== ========== ======== ========= ==============

Area is the synthesized cell and macro area for r01 and the die area for the layouts. The r03
to r06 slacks are the flow's own after routing (setup at SS, hold the worse of SS and FF); the
router count is the router's. The r07 hold figure is the one after the ECO stage, since its
routing stage left -7.2 ps at FF; r08 has the layout of r07 with decap fill, so its flow
figures are the same. r09 measures the files of r08 and builds nothing. The r10 row is its
trial L8x, whose layout r11 built again byte for byte from the release commit. The r12 hold
figure is the one after the ECO stage, which now gives the input ports 10 ps (routing left +9.4
ps at FF), and r13 built the layout of r12 again byte for byte. The r14 row is the routed trial of its design 3,
which was not merged, with the hold figure after the ECO stage. r15 built the layout of r13 again
byte for byte. The r16 row is its last layout, whose hold figure is the routing stage's (the ECO
stage then mends the misses). r17 and r18 built the layout of r16 again byte for byte. r17's sign-off had
not ended when its record was written, and r18's SDC audits ran too slowly on that machine to end
within the run (its record). r19 built the same layout again (its picture equals r16's byte for
byte) and ended with its verdict on a faster machine. The r20 row is its layout's routing stage (the ECO stage then
mends the hold misses), and its sign-off ran in parts with ``--only`` (its record). The r21 row is
likewise its layout's routing stage, built from the clock tree stage after a first build of the
same RTL (its record). The r22 row is its layout's routing stage too (the ECO stage then leaves
+9.6 ps of hold), and its SDC audits with the clock check were stopped unfinished (its record). The sign-off figures of each run are in its
record.

``signoff.csv`` holds the figures that the sign-off command wrote with ``--record`` in the
whole run r19 of release 1.6. A run without ``--record`` compares its figures with it.
