.. ============================================================================
.. 23-release-cycle-transfer.rst  Layout of the fabric-reset and scheduler mends
.. ============================================================================

======================================================
Run 23: layout of the fabric-reset and scheduler mends
======================================================


1 What was run
==============

Run 23 is `make signoff` on commit f93ec10, in a clean clone of it with an
empty build folder and an empty HOME, with openroad on 8 threads. It is
the first layout of three changes made after run 22 and of one RTL change
made for this run, so every stage ran from synthesis.

* The floorplan holds the outline of the RTL freeze, 824 rows (commit
  0de7e4c), where run 22's took 825 and failed the die-area goal.
* The scan stitch keeps a synchronizer's first stage off the last place
  of its clock in a chain (commit 6645654), where run 22's stitch put one
  ahead of chain 8's lockup latch and failed the crossings check.
* The scheduler no longer puts an errored eviction line up for a second
  retry when the error log is cleared on the edge at which its retry
  starts (commit 0d20fe3).
* The AHB interface performs a transfer shown in the cycle after a fabric
  reset's release (commit f93ec10).

The two RTL changes are shown by the bench checks in the following table,
each of which fails on the RTL before its change and passes after it.

=================================  ====================================  ==============================
Defect                             Change                                Bench check
=================================  ====================================  ==============================
second retry of an errored line    a log clear on the edge of a retry's  test=errors,
                                   mark leaves the line's retry alone    clear_on_retry_start
release-cycle transfer dropped     a transfer taken at the edge after    test=resets,
                                   the release is held in the data       release_cycle_transfer
                                   phase over the last reset edge
=================================  ====================================  ==============================

The scheduler defect was found by reading. The error log's clear set the
retry flag of a line still waiting on the same edge at which the line's
retry mark started, so once the retry had released the line, the context
moved it a second time and wrote the old near data over the far copy that
a host write had put there in between. The bench case sweeps the clear
over six offsets against that edge. On the RTL of run 22 it fails at
offset 6.

.. code-block:: text

   line read near and written far twice, far copy v343 where the host write was v350

The fabric-reset defect is shown at the ports. The synchronized fabric
reset outlasts ahb_hresetn by two ahb_hclk edges. A transfer that the
manager shows in the cycle of the release is sampled at the first edge
after it, while the interface is still in reset. The interface took it
into its data phase and, at the next edge, still in reset, returned to
idle with ahb_hreadyout high, so the transfer ended OKAY after one wait
state without reaching the registers. A flag now marks a transfer taken
in reset at the previous edge, and only that transfer stays in the data
phase over the last reset edge. A power-up state cannot hold the data
phase for more than one edge. The bench drives the transfer in the
release cycle itself, because its manager model starts a transfer only
at an edge that it sees out of reset. The existing check
fabric_reset_ready goes through that model, so its transfers were
sampled at the second edge after the release, and it passed on the old
RTL. On the RTL before the change:

.. code-block:: text

   BENCH FAIL cycle 12261: ID read shown in the release cycle of a fabric reset held 4 cycles, released 0.20 ns after the edge: ended OKAY with 00000000, expected 4c4d4501
   BENCH FAIL cycle 12344: THRESHOLD write of 9 shown in the release cycle of a fabric reset held 5 cycles, released 0.45 ns after the edge: ended OKAY, then THRESHOLD reads 00000005
   BENCH FAIL cycle 12429: THRESHOLD read shown in the release cycle of a fabric reset held 6 cycles, released 0.70 ns after the edge: ended OKAY with 00000000, expected 00000005

On the changed RTL all nine transfers end OKAY after 9 wait states with
the register's value, or with the write applied.
