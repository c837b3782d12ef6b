.. ============================================================================
.. 01-scan-enable-stall.rst  Placement stalled on the scan-enable net
.. ============================================================================

==================================================
Run 01: placement stalled on the scan-enable net
==================================================

1 Result
========

The first placement of the RTL with NUM_MIGRATIONS = 8 (88,719 cells after
synthesis, 13,476 scan flops, 298 clock gates) was stopped after 10 minutes in
the first resizer pass of timing-driven global placement. That pass printed no
progress line in that time.

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 248, overflow: 0.631, keep resizer changes at: 1, HPWL: 762403736
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
   ---------------------------------------------------------------------
           0 |     +0.0% |       0 |       0 |             0 |     82339

2 Cause
=======

Stack samples of the running process showed every repaired net calling
``updateParasitics`` into a Steiner tree (``pdr::primDijkstra``) and the
pi reduction of one very deep net. The scan swap connects SE of every scan flop
and clock gate to the scan_en port, so that net had 13,774 pins. Each flop that
the resizer resizes invalidates the parasitics of its input nets, and the whole
scan_en net was estimated again every time. The previous flow kept scan_en
dont_touch during placement, which does not stop the estimate.

3 Fix
=====

The global placement stage (flow/4_gpl.tcl) now places once without timing,
then splits scan_en by location into leaf groups of at most 64 pins under
branch groups of 16 and buffers each group at its centroid, before the
timing-driven pass. The following table compares the step before and after.

==============================  =================  ==============================
Figure                          Run 01             Run 02
==============================  =================  ==============================
Largest scan_en net (pins)      13,774             54 (256 leaves, 16 branches)
First timing-driven resizer     over 10 min, open  about 2 min, 531 buffers
Timing-driven placement total   not finished       about 5 min
==============================  =================  ==============================

4 Not checked
=============

The run stopped before any timing report, so it gave no slack, overflow or area
figures.
