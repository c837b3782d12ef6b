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

2 Stages
========

The clone was moved to commit f21a211 before the sign-off stage. The
commits after f93ec10 change only the bench, the documents and the
crossing entry of the scan outputs, so make kept every stage. The stages
took the following times.

==================  ===========  =============================================
Stage               Time         Result
==================  ===========  =============================================
synthesis           2 min        87,354 cells, 10,976 um2
floorplan, grid     3 min        core 355.968 x 222.480 um (824 rows), die
                                 360.288 x 225.180 um, 53.1% of the core
global placement    6 min        16 chains of 832 to 833 flops
legal placement     10 min       setup +13.2 ps
clock tree          15 min       setup -66.9 ps
hold stage          3 min        setup -128.8 ps
global route        1 h 26 min   first route setup -385.6 ps, 17 tracks of
                                 overflow; after repair setup -117.6 ps,
                                 TNS -2.32 ns
detailed route      1 h 33 min   no violation after eight passes, peak
                                 41.1 GB
extraction          2 min        setup -190.1 ps, hold -63.2 ps (flow view)
ECO repair          22 min       estimate: setup -95.6 ps, hold -1.8 ps
ECO route           1 h 3 min    the first attempt ended with no violation
                                 after five passes (57 min, peak 41.5 GB);
                                 setup -97.1 ps, TNS -1.74 ns, hold -36.2 ps
                                 (flow view)
final views         13 min       setup -97.1 ps, TNS -1.74 ns at SS, hold
                                 -36.2 ps, TNS -0.20 ns at FF, in func and
                                 mbist (flow constraints)
==================  ===========  =============================================

The detailed route printed 49,864, 8,971, 7,315, 247, 5, 1, 1 and 0
violations after its eight passes.

3 Timing against run 22
=======================

The following table sets the two runs side by side at the stages where
both were measured. Run 22's floorplan had 825 rows.

================================  ==============  ==============
Figure                            Run 22          Run 23
================================  ==============  ==============
synthesized area                  10,949 um2      10,976 um2
setup after the clock tree        -20.9 ps        -66.9 ps
setup after the hold stage        -10.4 ps        -128.8 ps
setup after the first route       -236.9 ps       -385.6 ps
first route overflow              103 tracks      17 tracks
setup after global route          -11.1 ps        -117.6 ps
setup, routed and extracted       -96.0 ps        -190.1 ps
hold, routed and extracted        -23.6 ps        -63.2 ps
ECO estimate, setup               -69.9 ps        -95.6 ps
ECO hold buffers                  180             766
ECO cells changed, nets rerouted  1,931, 1,878    2,211, 2,179
================================  ==============  ==============

After the hold stage the worst path ran from the input far_axi_rvalid to
the scheduler's read-data register port_r_data[457]. Its input delay
counts from the clock pin of u_directory.g_way[2].g_half[0].loc_bank_q,
at 733.9 ps, and the capturing register's clock arrives at 598.9 ps. In
run 22 the same path counted from a scheduler register at 661.2 ps
against a capture at 605.1 ps, and missed by 4.9 ps.

.. code-block:: text

   733.9 ^ u_directory.g_way[2].g_half[0].loc_bank_q_reg/CLK (SDFHx2_ASAP7_75t_L)
   680.0 1413.9 v input external delay
   ...
   1910.4 ^ u_scheduler.port_r_data[457]_reg/D (SDFHx2_ASAP7_75t_R)
   -128.8   slack (VIOLATED)

The port budgets count from the clock pin nearest the mean arrival,
which the SDC picks when it is read. Every stage reads the SDC before it
estimates the wires, so the pick is made with no wire load, and on this
placement it lands on a register whose clock is 64 ps later than the
mean once the wires are estimated. Sign-off reads its SPEF before the
SDC. On the hold-stage database, with the same scripts otherwise, the
pick and the worst slack come out as follows.

============================================  ===============  ===============
Order                                         SS mean, pick    worst setup
============================================  ===============  ===============
SDC, then wire estimate (the flow)            627.1, 691.0 ps  -128.8 ps
wire estimate, then SDC (as sign-off)         627.1, 627.2 ps  -61.8 ps
============================================  ===============  ===============

The same comparison on run 22's final database and SPEF gives -69.0 ps
in the flow's order and -93.4 ps in sign-off's, where sign-off measured
-97.1 ps. The flow's view and sign-off's disagreed in run 22 for this
reason. The flow was not changed in this run, which lays out the RTL and
scripts as they stand. Reading the wires before the SDC in every stage
after the clock tree is the first change for the next run.

After global route the worst path runs inside the lookup unit, from
r2_ahead_way_q[3] to s4_loc_we_q, through an OR2 and an AO21 of 185 ps
and 147 ps on long nets after the incremental route.

The ECO moved 7 scan-chain ends, swapped 602 cells to faster flavours in
two rounds (-196.8 to -95.6 ps on extracted wires), swapped the drivers
of 178 of 663 slew pins to SLVT (302 pins left over the limit) and put in
766 hold buffers for 2,331 endpoints. It reports 27 port registers more
than 62.5 ps from the mean clock arrival.

.. code-block:: text

   6_eco: tns max -1738.1, wns max -97.1, worst slack max -97.1
   worst slack min -36.2
   Clock pins: 1930 port registers -52.4 to 135.8 ps from the mean of 646.2 ps, 26 beyond 62.5 ps; 73 of 13256 clock pins over 60 ps of slew

The port registers were within 69.1 ps of the mean after the clock tree
(one beyond 62.5 ps). The routed clock wires put 29 of them beyond 62.5 ps
and up to 135.0 ps late, and the ECO, whose far-sink buffers served the
port registers of run 22, left 26.

4 Sign-off
==========

The first sign-off stage, on commit f21a211, was stopped before it
ended. It ran again in the same clone, moved to commit 4bcd0e0, whose
changes after f21a211 are to documents and `signoff/pending` only, so
make kept every flow stage. It took 60 min. The command printed:

.. code-block:: text

   SIGNOFF FAIL lme_slice (not signed off): 22 passed; failed: crossings, goals; open: drc, slack, clocks, electrical

Crossings and goals failed only on their pending rows, under which
nothing failed any more, so both rows are removed.

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 208 s
           fail pending/*: nothing fails under the pending row lme_slice:crossings: remove the row
   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/*: nothing fails under the pending row lme_slice:goals: remove the row

The gate-level bench passed all 24 items, so release_cycle_transfer
passes on the final netlist too. The following table sets the sign-off
figures of runs 22 and 23 side by side.

===================================  ============================  ============================
Figure                               Run 22                        Run 23
===================================  ============================  ============================
crossings                            fail, a synchronizer first    pass
                                     stage before a lockup latch
die area                             81,324.3 um2 (fail)           81,129.7 um2 (pass)
setup, SS, func and mbist            -97.1 ps, 143 endpoints,      -123.4 ps, 138 endpoints,
                                     3.27 ns                       4.18 ns
hold, SS / TT / FF                   -4.2 / -9.5 / -14.0 ps        -11.9 / -23.1 / -36.2 ps
port-register skew, SS / TT / FF     60.9 ps, passes               130.4 / 88.9 / 67.9 ps
clock-pin slew, TT                   183.8 ps, 26 pins             104.2 ps, 26 pins
data slew misses, SS / TT / FF       187 / 76 / 62                 285 / 158 / 151
capacitance misses                   1                             1
M4.S.2 markers, all in SRAMs         254                           286
lookup pipeline setup                -41.6 ps, 10 endpoints        -23.8 ps, 4 endpoints
cell area                            14,343.3 um2                  14,466.0 um2
idle power share                     9.5%                          9.2%
SLVT share                           4.8%                          5.2%
===================================  ============================  ============================

Equivalence, the RTL comparison, coverage, mutants (30 of 30, 20 of 20),
LVS, routing, power, IR drop, the grid, placement and the macros pass, as
do the project's checks other than the lookup-pipeline timing.

The worst setup path is the one that section 3 traced to the reference
pin. It runs from near_axi_awready through a hold cell of 204 ps, which
the ECO put on the input net, into the enable of a fine clock gate. The
far_axi_rdata inputs pass two hold cells (410 ps) on their way into the
far port's read-data registers. The ECO read the SDC before the SPEF, so
its reference pin was picked on ideal wires, and it measured these paths
with more setup slack and less hold slack than sign-off does. Read in
sign-off's order on the final views, the flow's timing gives -122.8 ps,
within 0.6 ps of sign-off.

.. code-block:: text

   fail setup/func/SS: -0.12339 ns (at least 0), near_axi_awready to _152618_/ENA; 138 of 30235 endpoints miss, by 4.177 ns in all
   fail hold/func/FF: -0.036212 ns (at least 0), s3_page[46]_reg/QN to s4_addr[61]_reg/D; 23 of 30189 endpoints miss, by 0.1989 ns in all
   fail port_skew/func/SS/clk: 0.13042 ns (at most 0.0625), u_directory.g_way[0].g_half[0].loc_bank_q_reg/CLK at 0.7375, mean 0.6071; 25 of 1930 port registers over

The worst hold path ends at a register that the ECO moved behind a
far-sink clock buffer, which adds 76 ps at FF after the route. The ECO
had repaired hold to -1.8 ps on placement estimates of the nets that it
changed. Of the port registers beyond 62.5 ps at SS, loc_bank_q lies
114 um from its leaf buffer, and most of the others sit on four leaf
nets of the tree that clocks registers straight from clk, 60 to 90 ps
late.

5 What follows
==============

* Read the wires before the SDC in every stage after the clock tree
  (estimated wires, or the SPEF where the stage reads one), so that the
  pin that the port budgets count from is the one that sign-off picks.
* Hold the port registers within 62.5 ps of the mean after the route, in
  the ECO, as far-sink buffers did in run 22.
* Balance the gated branches by unit after the tree, as run record 22
  gives.
