.. ============================================================================
.. 07-first-full-pass.rst  First pass from the frozen RTL to GDS
.. ============================================================================

==============================================
Run 07: first full pass to GDS
==============================================

1 Result
========

Run 07 built the frozen RTL (commit ed78b81) from an empty build folder
through synthesis, placement, both clock trees, two hold repairs, global and
detailed routing and the final views. Synthesis and placement repeated run 06
exactly (10,883 um2 of cells, func setup +15.0 ps at placement).
Hold was closed in every mode after the tree, and setup was left 76.9 ps
short at SS. Global routing ended with 65 tracks of overflow, at most one
track over in any cell. Detailed routing was started and stopped unfinished,
so the final views and the sign-off run are not part of this record.

2 Clock tree and hold
=====================

The tree stage froze the RVT delay cells (HB1xp67 to HB4xp67) for hold repair
only. The first repair stopped short after 6,298 of them.

.. code-block:: text

   [INFO RSZ-0046] Found 11867 endpoints with hold violations.
       final |      18 |    6298 |            0 |    +2.3% | -125.492 | -15006.000 | near_held_data[594]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The endpoints left were scan hops into the ungated output registers
(near_held_data, host_rsp_tag, near_req_addr). Their branch of the register
tree carries the tree builder's chain of about 20 BUFx12 that matches the
gated branches, and at FF it arrived 190 ps after the gated flops that launch
into it (381 ps against 571 ps). A second repair on the saved tree, in the new
hold stage, closed them.

The mode reports of the tree showed a second fault, in shift mode only.

.. code-block:: text

   Startpoint: u_ahb_if.xreq_reg (rising edge-triggered flip-flop clocked by ahb_hclk)
   Endpoint: u_regs.u_sync.sync_meta_q_reg (rising edge-triggered flip-flop clocked by clk)
     88.4   88.4   clock network delay (propagated)
    522.7  522.7   clock network delay (propagated)
   -402.0   slack (VIOLATED)

In shift mode ahb_hclk and clk come from one tester source, but the tree of
ahb_hclk was three buffers deep (175 ps at SS) against a median of 757 ps on
clk. The flow constraints leave hold across the two clocks out, because the
functional modes treat them as asynchronous, so no repair saw these paths.
The hold stage now puts a chain of BUFx12 at the root of ahb_hclk, sized from
a measured stage delay, and times the crossings for hold during its repair.

.. code-block:: text

   Fabric clock: 28 buffers of 22.2 ps, median latency 175 ps to 817 ps, clk median 757 ps
   [INFO RSZ-0046] Found 1632 endpoints with hold violations.
       final |       1 |    1048 |            0 |    +0.4% |  15.007 |   0.000 | u_scheduler.push_ptrs[28]_reg/SI

3 Routing
=========

The first global route kept the tree builder's double-spacing rule on the
clock nets. After 30 rip-up passes the router took the rule off one net and
began again, twice in 85 minutes, and was stopped. With the rule taken off
every clock net before routing, ten passes left the overflow in the table
below. The smaller reserve was kept, and no cell of the grid is more than one
track over.

==========================  =================  =================
Layer reserve               M2 0.25, M3+ 0.15  0.10 on M2 to M7
==========================  =================  =================
Overflow M2 (tracks)        27                 0
Overflow M4 (tracks)        107                54
Overflow M6 (tracks)        91                 8
Total overflow (tracks)     234                65
Global route time           8 min 24 s         3 min 56 s
==========================  =================  =================

Two faults of the untried route script stopped it after global routing. Fill
of LVT alone left gaps between RVT cells unfilled (DPL-0050 on RVTN), so
every flavour's fill is offered now, and detailed_route no longer takes
-bottom_routing_layer (DRT-0509), so the layers come from set_routing_layers.
The global route, antenna check and fill now end in their own database
(6_grt.odb), from which detailed routing restarts.

The first pass of the detailed router took 62 minutes on 8 threads and left
the violations below, most of them end-of-line keep-outs and shorts on M2.
Its memory peaked at 39.5 GB of the machine's 47, so nothing large can run
beside it.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 80646.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   4669      0   1832      0   1060      0    105
   Metal Spacing      232      0   2309      0   4273      0   1292      0    135
   Short                0      1   9904    470   3507     74   2464     61    574
   eolKeepOut           0      0  21298      0   5926      0   5538      0    634
   [INFO DRT-0267] cpu time = 07:39:12, elapsed time = 01:01:41, memory = 36485.68 (MB), peak = 39516.30 (MB)

4 Figures
=========

The following table gives the figures of each stage, at SS for setup and FF
for hold, with placement parasitics before routing and extracted ones after.

=================================  ===============  ===============  ===============
Figure                             Placed           Tree             Hold stage
=================================  ===============  ===============  ===============
Setup WNS func and mbist (ps)      +15.0 / +20.3    -60.5 / -60.5    -76.9 / -76.9
Setup TNS func and mbist (ns)      0 / 0            -1.39 / -1.39    -2.30 / -2.30
Setup WNS shift (ps)               +4,332           +4,071           +4,040
Hold WNS func, mbist, shift (ps)   +4.2 / +4.2      -120.4 / -120.4  +10.9 / +10.9
                                   / +7.9           / -402.0         / +8.8
Delay cells for hold               --               6,298            7,346
Design area (um2)                  42,646           44,375           44,575
Utilization of the core            53.8%            --               56.3%
=================================  ===============  ===============  ===============

5 Bench
=======

The mutant run on the frozen RTL left seven survivors (27 of 30 and 16 of 20
caught). The bench now holds write responses back and releases them by ID in
every context and slot, sends stray read and write beats while the
scheduler's clock is stopped, and runs BIST with a stuck read bit in location
macro 8 (word 255, bit 77), whose result must read back as 0x100 with
bist_fail set. Four survivors are caught, and 29 of 30 and 18 of 20 now are.
Two of the three left change no outcome at the ports or registers. One narrows the
write-address lead over write data from three to two, which the
specification does not bound. One delays a clean-line release of an eviction
by a few cycles, with the same lines, blocks and data. The third loses a
near-port bus fault only when software clears the error log in exactly the
cycle after a context's own error report, which no short run can arrange.

6 Not checked
=============

Detailed routing was stopped during its second pass (68,254 violations at
40% of it), so extraction, the final netlist and GDS, and the sign-off run
were not reached. The setup misses after the tree were
read but not repaired. The worst runs from far_axi_rdata through three HB4
delay cells, which hold repair placed against the FF corner, into
port_r_data, and the others are enables of the scheduler's fine gates and
the 32-bit event counters of the register file.
