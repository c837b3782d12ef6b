.. ============================================================================
.. 02-grid-check-before-legalization.rst  Grid check run too early
.. ============================================================================

=============================================
Run 02: grid check before legalization
=============================================

1 Result
========

Run 02 finished global placement with the scan-enable tree of run 01 and
stitched 16 scan chains of 842 to 843 flops with two lockup latches. It then
stopped in its own supply check, so no database was written.

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -2.5e-09
   [INFO GPL-1014] Final placement area: 13574.86 (+6.45%)
   Scan stitch: chain lengths 842 to 843, 2 lockup latches
   [WARNING PSM-0039] Unconnected instance _106564_/VDD at location (52.537um, 117.803um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

2 Cause and fix
===============

check_power_grid finds a cell's supply only through the rail under it, and
after global placement the cells are not yet on their rows. The global
placement stage now checks only that every supply pin is on VDD or VSS. The
grid itself is checked after the grid is built (3_pdn) and again after legal
placement (4_place).

3 Not checked
=============

The worst slack above is from the resizer inside global placement, with
placement parasitics and the flow constraints, and is not a sign-off figure.
