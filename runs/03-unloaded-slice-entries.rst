.. ============================================================================
.. 03-unloaded-slice-entries.rst  First placed timing, gpl check failed
.. ============================================================================

===================================================
Run 03: first placed timing, global placement check
===================================================

1 Result
========

Run 03 is the first to reach legal placement. Global placement stopped in
its own check_setup, because 278 scan inputs were unconstrained endpoints.
The database was kept as 4_gpl_failed.odb, and flow/4_place.tcl was run on
it in a separate folder to measure placed timing while the cause was passed
to the RTL owner.

.. code-block:: text

   Scan enable: 13774 pins under 256 leaf and 16 branch buffers
   Scan stitch: chain lengths 840 to 841, 3 lockup latches
   Warning: There are 278 unconstrained endpoints.
     u_scheduler.u_axi_near.r_entry[524]_reg/SI
   Error: 4_gpl.tcl, 100 flow: check_setup is not clean

2 Cause of the failed check
===========================

Synthesis proves that the second entry of three AXI register slices never
loads (u_axi_near.r_entry[1] and the B-slice entry[1] of both managers), since
their consumers are always ready. It gives each group a clock gate with ENA
tied low. The timer passes no clock edge through such a gate, so the 278
flops are unclocked in func and mbist, and the scan inputs that follow them on
a chain have no constraint. This is a fault of the RTL and was sent to its
owner. The check stays as it is.

3 Placed timing
===============

Timing repair at the SS corner needed only Vt swaps and a few buffers. The
following table gives the figures after global placement and after legal
placement, with placement parasitics and ideal clocks.

=====================================  ==================  ==================
Figure                                 Global placement    Legal placement
=====================================  ==================  ==================
Setup WNS, func / mbist, SS (ps)       -106.5 / -106.5     +12.7 / +12.7
Setup TNS, func / mbist, SS (ns)       -76.8 / -76.7       0 / 0
Hold WNS, func / mbist, FF (ps)        -8.4 / -8.4         -0.8 / +5.2
Endpoints repaired                     --                  2,458
Cell area, taps included (um2)         --                  12,723
Utilization on the core (%)            --                  54
=====================================  ==================  ==================

.. code-block:: text

   [INFO RSZ-0094] Found 2458 endpoints with setup violations.
       final |       0 |     233 |        8 |      0 |     4 |    +0.0% |   10.649 |  ...
   [INFO RSZ-0051] Resized 233 instances: 13 up, 0 up match, 0 down, 220 VT

The worst path before repair ran from the bank select register of S1
(out_bank_reg, 2,048 multiplexer selects behind four buffer levels) through
the tag compare into u_lookup.r2_rank_groups_q. After repair the worst is
far_req_ready into the far output queue (far_held_data), with 12.7 ps left.

4 Congestion
============

Global routing of the placed design on M2 to M7 (layer adjustment 0.25,
without timing weights, two rip-up passes) ended with 16,382 overflows, all
but 165 of them horizontal. Two places hold 15,040 of them. Over the location
pair of way 2, bank 1 read data (pins east) crossed its own pair on M6, the
only free horizontal layer over a macro, to reach the bank multiplexer west of
the pair. In the line-buffer block, the pins of all four buffers faced one
18 um channel.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1369162        375342           27.41%             7 /  0 / 7691
   M6             1323946        502828           37.98%             6 /  0 / 6961
   Total          8857676       2127974           24.02%            22 /  6 / 16382

The same step with timing-aware routing (the default) estimated every net
again at each rip-up pass and was stopped after 25 minutes. Run 04 changes
the floorplan for both places and routes this estimate without timing weights.

5 Not checked
=============

Hold is shown before the clock tree and means little yet. The placed figures
come from a database that failed its own check, so they stand for this RTL
only until the slice fix is in.
