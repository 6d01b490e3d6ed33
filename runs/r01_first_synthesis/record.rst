r01: first synthesis of the full-size block
===========================================

The first synthesis of the whole RTL at the SS corner, with STREAMS = 64, 512 entries and every
macro instantiated, gave far more cells than the plan's estimate of about 50,000.

============================ ===========
Figure                       Value
============================ ===========
Cells (all)                  153,327
Logic cells (no buffers)     152,442
Registers                    26,246
Clock gates                  45
Cell and macro area (um2)    35,279
SLVT share                   10.2%
============================ ===========

A synthesis of the units one at a time put the scheduler at about 63,000 cells, the ordering engine
at about 53,000 and the ingress at about 17,000. About 26,000 of the cells are inverters, one behind
each register, because the only flop with a scan twin (SDFH) has just an inverted output and the
netlist keeps every register's polarity. The scheduler's size is its 512-entry table with a
broadcast compare and two write paths per entry, and the ordering engine's is 64 streams of about
130 bits each.

The logic cells stood above the sign-off bar of 150,000 (1.5 times the limit of 100,000). STREAMS is
the parameter that the plan gives for this, and it moves only the ordering engine, so it was set to
40, the value in the accepted range nearest the planned count. Stream IDs 40 to 63 then fold onto
tracked streams 0 to 23 and each fence keeps its own ID for its completion (run r03 has the new
count). The die was derived from this synthesis at 53% utilization, which made it 330 x 207 um
instead of the plan's 272 x 170 um.
