.. ============================================================================
.. 06-register-enables-and-sram-clocks.rst  Second clock tree
.. ============================================================================

===================================================
Run 06: register enables and SRAM clock buffers
===================================================

1 Result
========

Run 06 placed commit ed78b81 on the floorplan with the 16.2 um port strip
above the line buffers and built the second clock tree. Setup after the tree
came within 57 ps under the flow constraints, against 443 ps in run 05, and
the placed overflow fell from 2,069 to 739 tracks. Hold was left 188 ps short
after 9,407 BUFx2 hold buffers, so the run went no further than the tree.

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |    WNS   |   StTNS  |  EnTNS   | Viol | Worst
      0*|       0 |       0 |        0 |      0 |   0 | +0.0% | -261.661 | -15743.4 | -52433.1 | 1418 | _152508_/ENA
   final|       2 |     312 |        6 |      0 |  10 | +0.0% |  -57.131 |  -2745.1 |   -101.2 |    3 | _152508_/ENA
   [INFO RSZ-0046] Found 11867 endpoints with hold violations.
   final |  0 | 9407 | 0 | +2.2% | -188.680 | -53787.191 | near_held_data[334]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

2 Causes and fixes
==================

Two faults of run 05 were fixed before this run. The unit-gate enables no
longer carry the main reset and the unit reset, whose paths ran from the end
of the reset tree. Both now reach the gates through bist_active_q, a register
that reset sets and the sweep after reset or BIST holds (rtl/lme_slice.sv).
The bench and the four-state reset check passed on the changed RTL.

The SRAM clock pins were hung on the tree at the gate output itself in run 05,
because the search for leaf buffers stopped at the tree builder's delay
buffers. The line buffers then took their clock 420 ps ahead of the flops
that drive their write data, which made 1,055 of the 2,856 failing endpoints.
A diagnostic tree on run 05's placement with the leaf search repaired still
clocked the directory SRAMs 130 to 400 ps late, because the directory's own
tree has only five leaves. The flow now gives every SRAM a buffer of its own,
driven from the node of its gated tree whose latency, with 0.35 ps per micron
of wire, lands 30 ps ahead of the median flop. The 22 SRAM clocks then
arrived between 705 and 796 ps, against a median flop latency of 736 ps.

Hold is the remaining fault. Most of the 1,815 hold misses in func mode at
FF are scan hops (SI pins) between the in-flight unit, whose branch arrives
at 825 to 875 ps, and neighbours at 700 to 775 ps. The repair used BUFx2
alone, because the delay cells HB1xp67 to HB4xp67 fall under the ban on xp
sizes. The next run frees the RVT delay cells for hold repair only.

The following table gives the figures, at SS for setup and FF for hold, with
placement parasitics.

====================================  ==============  ==============  ==============
Figure                                Run 05, tree    Run 06, placed  Run 06, tree
====================================  ==============  ==============  ==============
Setup WNS func (ps)                   -443 (flow)     +15.0           -51.1
Setup TNS func (ns)                   -249 (flow)     0               -0.33
Setup WNS mbist (ps)                  --              +20.3           -51.1
Hold WNS func at FF (ps)              -204 (flow)     +4.2            -153.4
Hold TNS func at FF (ns)              --              0               -56.2
Hold WNS shift at FF (ps)             --              +7.9            -389.4
Global-route overflow (tracks)        2,699           739             --
Standard-cell area (um2)              --              12,545          14,245
====================================  ==============  ==============  ==============

3 Not checked
=============

Routing was not run on this tree. The fine gate enabled from near_axi_wready
stays 57 ps short after repair and was not examined.
