=======================
Termite-WOC release 1.0
=======================

Release 1.0 is commit f9ae42c. Its whole ``make signoff`` from a clean checkout is run r05
(``runs/r05_release``), and the README's figures come from r05 and from run r04, each row naming
its run. The block is **not signed off**: the sign-off command has not returned SIGNOFF PASS on
any run of it.

Closed
------

* Function: bench (15 runs), coverage, gate-level runs on both netlists, equivalence of the
  RTL with the final netlist, structure and crossings (r05).
* Layout: size, grid, LVS (r05); DRC, placement, macros, parasitics, corners, electrical with
  a buffer at every port, and slack in both modes at SS, TT and FF (r04, setup +22.5 ps at SS,
  hold +7.4 ps at FF).
* The power grid DRC of r03 (481 M6.W.2 and 86 V7.M7.EN.1 markers) and the congestion of the
  first global route pass (2,446 tracks over, now 116) were fixed in the grid.
* The GO counter can no longer wrap: a write that would take it past its maximum is held
  (test=go_limit, which failed on the frozen RTL).

Open
----

================================ ============================================================
Item                             Figure and cause
================================ ============================================================
IR drop (r04)                    3.97% on VDD and 2.93% on VSS against 2%, at the register
                                 file macros. The grid of this release has denser M5 and M7
                                 straps; only r05's ir check can close it.
Mutants (``signoff/pending``)    25 of 30 general mutants caught, bar 26. The survivors change
                                 no port, or only the order of relaxed writes in a bank.
Clocks, sdc, constrained,        Not judged on a routed block. The timing audit of r04 ran more
exceptions, routing, goals       than 90 minutes a mode and the run was stopped. The flow put
                                 the port registers 42.7 ps from the mean arrival at SS in r05.
Throughput from empty            Out is 2.0 with a standing backlog. From empty, seeds 1 to 20
                                 lose 42 picks in 4,000 cycles (worst 1.9980).
================================ ============================================================

Not run
-------

The Murphi pipeline model has no GO counter limit. The hand-off views are built by ``make
views`` and not committed, so the sign-off command's ``rebuilt`` check has nothing to compare.
The sign-off command's release bars (``--release``) were not run, since items are open.
