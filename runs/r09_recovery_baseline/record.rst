===================================================
r09: where the cells and power of release 1.2 go
===================================================

Release 1.2 of Termite-WOC was built in run r08 with 138,804 synthesized cells,
24,327 of them registers, and signs off at 182.7 mW at TT. Before we change
anything for area and power we counted where those cells and milliwatts sit.
The figures below come from ``census.py`` and its full output ``census.txt``,
both next to this record. The script reads three files of the r08 build:

* the synthesized netlist ``synth/termite_woc.v``
* the routed netlist after scan swap, clock tree and ECO ``layout/final.v``
* the sign-off power check's instance table for ``test=workload`` at TT in
  func mode ``signoff/termite_woc/power/instances.tsv``

Synthesis names only registers, clock gates and macros after their unit. The
other 114,417 cells have generated names, so the script gives each of them the
unit of the registers, clock gates and macros that its output reaches, and
calls it shared when it reaches more than one unit. The same is done on the
routed netlist for the power tables.

Cells
-----

Three families make up more than half of the synthesized netlist.

.. list-table:: Synthesized cells by family, run r08
   :header-rows: 1

   * - family
     - cells
     - share
   * - INV
     - 26,563
     - 19.1 %
   * - DFFHQN
     - 24,327
     - 17.5 %
   * - AO32
     - 22,596
     - 16.3 %
   * - AO21
     - 6,772
     - 4.9 %
   * - NOR2
     - 5,019
     - 3.6 %
   * - AND2
     - 4,888
     - 3.5 %
   * - OA332
     - 4,749
     - 3.4 %
   * - AO332
     - 4,562
     - 3.3 %

.. list-table:: Synthesized cells by unit, run r08 (unnamed cells by fan-out)
   :header-rows: 1

   * - unit
     - cells
     - share
     - registers
   * - ``u_sched``
     - 65,554
     - 47.2 %
     - 6,577
   * - ``u_order``
     - 37,838
     - 27.3 %
     - 6,514
   * - ``u_ingress``
     - 16,180
     - 11.7 %
     - 3,861
   * - ``g_bank`` (eight banks)
     - 11,254
     - 8.1 %
     - 5,112
   * - ``u_read_xbar``
     - 3,117
     - 2.2 %
     - 614
   * - ``u_ahb``
     - 1,531
     - 1.1 %
     - 345
   * - ``u_write_xbar``
     - 1,291
     - 0.9 %
     - 661
   * - ``u_egress``
     - 1,291
     - 0.9 %
     - 641
   * - top level, shared and ``u_reset_sync``
     - 748
     - 0.5 %
     - 2

Registers
---------

The count of gated registers agrees with the synthesis register record
(17,899 entries behind a clock gate). A register is counted as having a hold
multiplexer when the cell that drives its D pin also reads the register's own
QN, directly or through one inverter. Where the own output only shows up one
cell further back, it is listed as second level.

.. list-table:: Synthesized registers by class, run r08
   :header-rows: 1

   * - unit
     - registers
     - behind a clock gate
     - on free clk
     - hold mux
     - second level
     - no feedback
   * - ``u_sched``
     - 6,577
     - 6,144
     - 433
     - 4,703
     - 563
     - 1,311
   * - ``u_order``
     - 6,514
     - 5,768
     - 746
     - 2,071
     - 1,995
     - 2,448
   * - ``g_bank``
     - 5,112
     - 5,072
     - 40
     - 0
     - 0
     - 5,112
   * - ``u_ingress``
     - 3,861
     - 0
     - 3,861
     - 75
     - 2,430
     - 1,356
   * - ``u_write_xbar``
     - 661
     - 0
     - 661
     - 0
     - 0
     - 661
   * - ``u_egress``
     - 641
     - 636
     - 5
     - 0
     - 0
     - 641
   * - ``u_read_xbar``
     - 614
     - 0
     - 614
     - 0
     - 0
     - 614
   * - ``u_ahb``
     - 345
     - 279
     - 66
     - 258
     - 65
     - 22
   * - ``u_reset_sync``
     - 2
     - 0
     - 2
     - 0
     - 0
     - 2
   * - total
     - 24,327
     - 17,899
     - 6,428
     - 7,107
     - 5,053
     - 12,167

Of the 7,107 registers with a hold multiplexer, 6,644 are also behind one of
the 42 clock gates and 463 are on the free-running clock. The hold multiplexer
is mostly an AO21 (4,128 registers), then AO332 (1,251), AO221 (531) and
OAI22 (496). Every register in the synthesized netlist uses QN with inverted
polarity, so a hold path takes the inverter after QN.

AO32 cells and inverters after registers
----------------------------------------

The AO32 cells are mostly not the enable multiplexers of registers. Only 4,320
of the 22,596 drive a register's D pin, and just 187 of those read the
register's own output. In 14,491 of them (64.1 %) two of the three A inputs
sit on one net, so the cell works as an AO22. By fan-out, 14,236 AO32 cells
(63 %) belong to ``u_sched`` and 4,582 to ``u_order``. A typical one drives the
D pin of ``u_sched.credit_limit_q[1][1]``::

   AO32x1_ASAP7_75t_R _175837_
     A1  _059754_  INVx1 _175542_.Y
     A2  _037510_  INVx1 _153080_.Y
     A3  _037510_  INVx1 _153080_.Y
     B1  _037651_  INVx1 _153232_.Y  (inverted QN of the register)
     B2  _059753_  AND2x2 _175541_.Y
     Y   _060049_  D of u_sched.credit_limit_q[1][1]$_DFFE_PP_

The second example in ``census.txt`` (``u_ahb.phase_index_q[4]``) has the
register's own output on the tied A2 and A3 pair instead.

Inverters right after registers are a large share of all inverters.

.. list-table:: Inverters on a register QN, synthesized netlist of run r08
   :header-rows: 1

   * - count
     - value
   * - inverters whose input is a register QN
     - 15,129 (57 % of all INV cells)
   * - registers with such an inverter
     - 15,126 (62.2 %), three of them with two
   * - inverters with fan-out 1
     - 4,421
   * - inverters with fan-out 2 to 4
     - 3,645
   * - inverters with fan-out 5 or more
     - 6,410
   * - inverters that drive only a port
     - 653
   * - inverters that feed only the own hold multiplexer
     - 792

Power
-----

The groups below cover the standard cells and the Liberty part of the macros
in the r08 power check (``test=workload``, TT, func mode). The clock network is
the ``clk`` port net and every buffer, inverter and ICG reached from it in the
routed netlist up to register and macro clock pins. Its 1,626 cells (42 of
them ICGs) end on 24,327 register clock pins and 26 macro clock pins.

.. list-table:: Power by group, run r08, TT (mW)
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
   * - registers
     - 24,327
     - 21.66
     - 2.33
     - 0.01
     - 24.00
   * - logic
     - 149,088
     - 4.32
     - 16.70
     - 0.33
     - 21.35
   * - clock network
     - 1,626
     - 3.88
     - 6.88
     - 0.00
     - 10.77
   * - standard cells
     - 175,041
     - 29.86
     - 25.91
     - 0.35
     - 56.12
   * - macros, Liberty part
     - 18
     - 70.08
     - 1.16
     - 2.32
     - 73.56

The standard-cell total of 56.12 mW matches the 56.1 mW of the sign-off
summary, and the macro total of 73.56 mW matches its Liberty part of 73.6 mW.
The clock network comes to 10.77 mW against the 10.8 mW reported. With the
fixed SRAM part of 53.0 mW, which is added per macro and is not in the
instance table, this gives the 182.7 mW of release 1.2. The register group's
internal power includes its clock pins, so 21.66 mW of the 24.00 mW is spent
inside the flops.

.. list-table:: Power by unit, run r08, TT (mW)
   :header-rows: 1

   * - unit
     - registers
     - logic
     - clock network
     - macros
     - total
   * - ``g_bank``
     - 2.99
     - 7.16
     - 1.27
     - 67.93
     - 79.34
   * - ``u_order``
     - 6.04
     - 1.65
     - 2.86
     - 5.64
     - 16.19
   * - ``u_ingress``
     - 6.38
     - 4.46
     - 0.97
     - 0.00
     - 11.81
   * - ``u_sched``
     - 4.26
     - 2.20
     - 2.18
     - 0.00
     - 8.64
   * - ``u_read_xbar``
     - 1.34
     - 1.95
     - 0.18
     - 0.00
     - 3.47
   * - shared
     - 0.00
     - 0.59
     - 2.73
     - 0.00
     - 3.33
   * - top level
     - 0.00
     - 2.75
     - 0.00
     - 0.00
     - 2.75
   * - ``u_egress``
     - 1.34
     - 0.39
     - 0.44
     - 0.00
     - 2.17
   * - ``u_write_xbar``
     - 1.43
     - 0.09
     - 0.00
     - 0.00
     - 1.52
   * - ``u_ahb``
     - 0.22
     - 0.10
     - 0.13
     - 0.00
     - 0.45

The clock tree buffers above the gates reach registers of several units and
are counted as shared. ``u_sched`` holds almost half the cells but only
8.6 mW, while ``u_ingress`` spends 6.38 mW in 3,861 registers that are all on
the free-running clock.

The eight register-file macros (``fakeregfile_64x64``, one ``u_meta`` per bank)
take 44.36 mW of the 73.56 mW Liberty part. Each is between 5.52 and 5.58 mW,
of which 5.389 mW is internal power and is the same in all eight banks, while
the switching part ranges from 0.003 to 0.062 mW. Their read and write clocks
and those of the ten SRAM macros are all on the free-running ``clk`` in the
synthesized netlist.

What was not read or checked
----------------------------

* The synthesis cell report and register record were used only to check the
  totals (138,804 cells, 17,899 gated registers) and the QN polarity. The RTL and the
  specification were not compared with the netlist beyond the clock gate
  wrapper.
* No cell area, timing report, other corner or other test was looked at, and
  the routed netlist was used only for the clock network and unit names.
* The 53.0 mW fixed SRAM part cannot be split from the instance table, so it
  is left out of every table above.
* The unit of an unnamed cell and the hold multiplexer classes are found
  structurally from the netlist (fan-out for the unit, up to two cells back
  from D for the hold path). No logic function was checked.
