r03: frozen RTL through routing, GDS and the first whole sign-off run
=====================================================================

The frozen RTL (STREAMS = 40, the scheduler picking the banks with the longest backlog) was
synthesized, placed, given its clock tree, routed on M2 to M7 and streamed to GDS with the
committed flow, then the whole sign-off command ran on it in both modes.

.. image:: routed.png
   :width: 600

================================== ============== ==============
Figure                             r02            r03
================================== ============== ==============
Logic cells (synthesis)            152,442        136,755
Die (um)                           330.3 x 207.1  321.2 x 201.4
Utilization after placement        58.6%          58.6%
Setup WNS after placement (ideal)  -5.8 ps        +36.9 ps
Clock latency, skew (tree)         n/a            335 to 346 ps, 10.1 ps
Setup WNS after routing (flow)     n/a            +22.0 ps
Hold WNS after routing (flow)      n/a            +4.3 ps
Global-route overflow              0              0
Router violations                  n/a            0
================================== ============== ==============

Folding to 40 streams took 15,700 logic cells out, and the placed worst path moved from the
ingress's next-free encode to the scheduler's parked count (+36.9 ps). Global routing started
with 26,686 tracks of overflow and cleared it in its extra passes. Detailed routing ended with
no violation.

Sign-off, whole run
-------------------

Lines read from the whole run (checks in the order they finished):

::

    PASS  lock, design, size, equiv, bench, coverage, lvs, crossings, gatesim, rtl, placement
    FAIL  structure    4 of 6: ahb_hresp constant, 25 unread AHB inputs (allowed since, with reasons;
                       a rerun of structure alone passes 7 of 7)
    FAIL  drc          3 of 5: rule/M6.W.2 481 markers, rule/V7.M7.EN.1 86 markers, stock blocks have none
    FAIL  mutants      23 of 30 general with the bench of e3ab014 (25 of 30 with the bench of c0ec6f8)
    PASS  placement, grid, parasitics, slack (36 of 36), corners
    FAIL  electrical   12 of 13: port_buffers, 28 AHB inputs with no buffer

The DRC markers repeat at the 5.4 um pitch of the M5 power straps, so they sit in the grid's
via stacks from M5 up to the M8 mesh, whose cut arrays leave M6 pads wider than 640 nm and V7
cuts without enough M7 enclosure. The fix is a smaller cut array on that connection and a rerun
of the grid and everything after it, which this run did not have time for. Then slack passed 36 of 36 items and
corners 11 of 11, with these worst paths of the clk group read from the run's reports:

====== ====== ============ ============
Mode   Corner Setup (ps)   Hold (ps)
====== ====== ============ ============
func   SS     +21.5        see below
shift  SS     +9,021.5     see below
func   FF     n/a          +3.6 (worst of all corners)
====== ====== ============ ============

Electrical failed one item: 28 AHB inputs (``ahb_haddr`` among them) reach the read-address mux
with no buffer after the pin. The run then hit our own 90-minute limit on the command, so clocks,
sdc, constrained, exceptions, routing, macros, power, IR and goals were not judged in this run and
have no figure here. The early run on the placed DEF had passed sdc, constrained and exceptions.
