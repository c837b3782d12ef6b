.. ============================================================================
.. 15-tree-buffers-and-eco.rst  Stronger clock tree, routed, and the ECO stage
.. ============================================================================

=======================================================
Run 15: stronger clock tree, routed, with the ECO stage
=======================================================


1 What was run
==============

Run 15 takes commit e0e4618 from the tree stage to the detailed route on run
14's legal placement, and then the ECO stage of commits d4c6fc7 and 8d6015f
on its routed database. No input of synthesis, floorplan, power grid or placement changed
after run 14 except procedures added to the shared flow script that those
stages do not call, so the placement is the one that `make` gives for these
commits. The stages were run one at a time with openroad on 8 threads.
Section 2 gives the tree trials that chose the tree builder's arguments, and
section 6 the ECO trial on run 14's routed database that shaped the ECO
stage.

2 Tree trials
=============

The tree stage was tried on run 14's legal placement with the clock tree,
SRAM clock buffers and port-register balancing of commit 9b8a298 and only
the tree builder's arguments changed. Each trial stopped before timing
repair and was read on placement estimates at SS, so its setup and hold
figures are those that repair starts from. The following table gives the
trials, with the mean, earliest and latest arrival at the 13,136 flops of
clk, the clock pins over 60 ps of slew at SS, the port registers beyond
62.5 ps of the mean after balancing, and setup and hold.

==========================================  =====  =====  =====  =========  ====  ======  ======  ======
Tree builder arguments                      Mean   Min    Max    Slew > 60  Port  WNS     TNS     Hold
                                            (ps)   (ps)   (ps)   (pins)           (ps)    (ns)    (ps)
==========================================  =====  =====  =====  =========  ====  ======  ======  ======
BUFx4 root and leaves (9b8a298)             816.7  706.5  1064   747        10    -229.1  -25.6   -336.2
same without -balance_levels                816.7  706.5  1064   747        10    -229.1  -25.6   -336.2
same with -delay_buffer_derate 0            816.7  706.5  1064   747        10    -229.1  -25.6   -336.2
same with -no_insertion_delay               681.4  280.2  1100   714        1162  -361.6  -35.2   -536.7
clusters of 12 sinks within 30 um           838.8  748.1  1124   823        81    -228.6  -29.4   -375.6
buffers every 80 um, branch points 40 um    953.2  833.7  1193   757        0     -330.9  -31.5   -329.2
BUFx12 root, BUFx12 first in the list       779.5  688.1  964.1  391        0     -179.8  -13.9   -268.0
BUFx12 root                                 757.8  660.2  912.6  365        0     -143.6  -12.2   -224.4
BUFx12 root and first, BUFx8 leaves         734.3  646.4  882.2  387        0     -175.1  -12.5   -232.3
BUFx12 root and first, BUFx12 leaves        724.4  652.9  877.1  384        16    -197.4  -20.8   -233.4
BUFx12 root, BUFx8 leaves (e0e4618)         717.4  635.1  861.6  362        0     -162.0  -8.5    -203.0
BUFx12 root, BUFx6f leaves                  702.9  627.4  870.5  360        4     -193.1  -15.2   -241.7
==========================================  =====  =====  =====  =========  ====  ======  ======  ======

-balance_levels and -delay_buffer_derate 0 change nothing here: the
tree builder's latency balancing inserts its 211 delay buffers
("Balancing latency for clock clk ... inserted 223 delay buffers") in
both cases, and -no_insertion_delay, which turns the balancing off,
leaves the flops spread over 820 ps, which the port balancing cannot
take back. Smaller sink clusters and shorter buffer distances made the
tree deeper. The BUFx12 root did most of the gain (mean 817 to 758 ps,
TNS -25.6 to -12.2 ns). The tree builder also makes its delay buffers from
the root buffer, so the 210 delay buffers became BUFx12 too, and every
stage above the gates got faster edges. The BUFx8 leaf buffers took the
mean down another 40 ps and the latest flop to 862 ps. That combination had
the best TNS, the lowest latest arrival, no port register beyond the limit
and the best hold, so commit e0e4618 took it. Clock pins over 60 ps of
slew at SS halved, but 362 remain.

3 Tree stage
============

The tree stage of run 15 took 19 min 19 s (run 14: 30 min 48 s) and ended
as follows on placement estimates.

.. code-block:: text

   Port registers: 1896, mean arrival 722.9 ps, -53.5 to 98.4 ps from it, 762 beyond 40 ps
   Port registers: 10 delay buffers taken out, 132 buffers added ahead of early groups
   Port registers: 1896, mean arrival 718.4 ps, -37.1 to 54.3 ps from it, 166 beyond 40 ps
   5_cts: tns max -28.0, wns max -15.8, worst slack max -15.8
   Clock pins: 1896 port registers -64.1 to 41.0 ps from the mean of 719.5 ps, 31 beyond 62.5 ps;
               371 of 13136 clock pins over 60 ps of slew

The repair and legalization after the balancing moved 31 port registers
just past the limit. A walk of the built tree (trial database, placement
estimates) gives what sets its depth. Every flop of clk passes two gates
except 91 on the free clock, and the average path holds 6.5 delay buffers
of the latency balancing, about 170 ps. The longest branch without
balancing runs through the lookup unit gate and a fine gate whose 10
registers spread over 60 um, with three buffer levels below the gate, and
reaches 694 ps. The latest flops (up to 841 ps) are the 59 BIST result and
collar registers of the directory, on a register tree that the tree
builder splits off below the directory gate behind two more delay buffers.
The clk pin reaches the root buffer output 134 ps after the edge, over the
wire from the middle of the south edge.

The latest port register of run 14 was a location collar's compare
register (u_directory.g_way[0].g_bank[0].u_loc.u_collar.compare_q_reg at
1,046 ps). Its data cone, traced back from D on run 14's final database to
the first registers, holds only the collar's bist_ce and bist_rd registers
and the directory's bist_sel_q register, and no port. The project's own
trace of the port registers (1,896) does not count it, and why the sign-off
command counts it among its 1,926 was not established.

4 Global route
==============

The global-route stage took 59 min 48 s (run 14: 1 h 24 min). The first
route gave -327.9 ps and TNS -60.1 ns (run 14: -277.7 ps, -124.8 ns).
repair_design fixed 423 slew and 3 capacitance misses with 683 buffers, and
repair_timing cleared all 1,380 failing endpoints on the first route's
parasitics, to +10.0 ps, within its move cap (run 14 stopped at its cap,
RSZ-0062). Hold repair ended at +3.2 ps. After legalization the second
route gave the following.

.. code-block:: text

   M2             1345758        564949           41.98%             1 /  0 /  7
   M4             1354987        483714           35.70%             1 /  0 / 10
   M6             1319123        468059           35.48%             1 /  0 /  9
   Total          8793864       2667353           30.33%             3 /  0 / 26
   6_grt: tns max -9259.4, wns max -106.7, worst slack max -106.7

The second route loses most of what the repair gained, as in run 14
(-148.2 ps, -17.0 ns). The repaired and legalized cells are routed again
from scratch, and which of their nets grew was not traced.

5 Detailed route and extracted timing
=====================================

The detailed route took 1 h 36 min, with a peak of 40.4 GB, and ended with
no violation after six passes (49,363, 10,169, 8,439, 353, 3 and 0). The
picture doc/images/lme_slice_run15_route.png is its routed database with
the wires hidden. The
ECO stage then extracted the routed database, whose timing in the flow's own
session has matched the sign-off command's (section 6). It gave the
following.

.. code-block:: text

   6_route_extracted: tns max -23407.2, wns max -131.1, worst slack max -131.1
   worst slack min -39.7
   Clock pins: 1896 port registers -67.6 to 45.8 ps from the mean of 754.1 ps, 61 beyond 62.5 ps;
               253 of 13136 clock pins over 60 ps of slew

The following table compares it with run 14, both read at SS by the ECO
stage on the extracted routed database before any repair.

=================================  ================  ================
Figure                             Run 14            Run 15
=================================  ================  ================
setup, func                        -231.4 ps         -131.1 ps
TNS                                -22.6 ns          -23.4 ns
hold                               -51.5 ps          -39.7 ps
mean clock arrival at the flops    873.3 ps          754.1 ps
port registers from the mean       -124.4 to 195.2   -67.6 to 45.8
port registers beyond 62.5 ps      1,136             61
clock pins over 60 ps of slew      729               253
=================================  ================  ================

The routed clock arrives 35 ps later than the placement estimate of the
tree stage (719.5 ps), and the balancing of the tree stage holds up: the
port registers moved from 31 to 61 beyond the limit, none more than 5.1 ps
past it.

6 ECO stage on run 14's routed database
=======================================

The ECO stage of commit d4c6fc7 was first run on run 14's routed database.
Its extracted timing at the start equals the sign-off command's on run
14's final views to the tenth of a picosecond, so the repair sees the paths
that sign-off reports.

.. code-block:: text

   6_route_extracted: tns max -22635.6, wns max -231.4
   worst slack min -51.5
   Clock pins: 1896 port registers -124.4 to 195.2 ps from the mean of 873.3 ps, 1136 beyond 62.5 ps;
               729 of 13136 clock pins over 60 ps of slew
   Clock leaf nets over 60.0 ps: 235, buffers added for far sinks: 375
   Port registers: 0 delay buffers taken out, 660 buffers added ahead of early groups
   [INFO RSZ-0038] Inserted 344 buffers in 439 nets.
   [INFO RSZ-0094] Found 617 endpoints with setup violations.
   [INFO RSZ-0046] Found 2533 endpoints with hold violations.
       0 |  0 |  0 | 0 | +0.0% | -148.168 | -47226.191 | u_scheduler.u_axi_far.g_r_double.r_entry[342]_reg/D
   final |  8 |  3 | 0 | +0.6% |   -9.799 |    -30.085 | u_scheduler.port_r_data[508]_reg/D
   ECO: 4576 cells new, resized or moved, 4380 nets to route again
   6_eco_grt: tns max -1.3, wns max -0.9, worst slack max -0.9
   worst slack min -9.8

The stage took 38 min to the end of its global route, at 5.9 GB. Its
figures after repair are on mixed parasitics, with the changed nets
estimated from placement. The hold repair found 2,533 endpoints at
-148.2 ps, where the extracted database had shown -51.5 ps before the
stage's own clock buffers and repairs, and ended at -9.8 ps with 3
buffers and 8 resized cells. The timer of the same session agrees with
that end figure after the global route. The sign-off run of run 14 and the
flow's extracted view found the same worst hold path, so the flow does not
see a different set of paths from sign-off on extracted parasitics. What
the 2,533 violations at the start of the repair are, and how so few changes
cleared them, was not traced.

The detailed route of this trial (6_eco_route.tcl) ran beside run 15's
global route. It reached 28 GB a tenth of the way through its first pass,
with no violation so far, and was stopped by the memory guard at 15:49.
The first detailed route of run 14 grew from 3.9 to 37 GB over its whole
first pass, so the ECO's route needs the machine to itself as the full
route does. What in the router holds that memory was not traced.

7 ECO stage on run 15
=====================

The repair half of the ECO stage (6_eco.tcl) took 12 min 46 s at 5.7 GB.

.. code-block:: text

   Clock leaf nets over 60.0 ps: 99, buffers added for far sinks: 145
   Port registers: 1896, mean arrival 761.1 ps, -53.1 to 108.8 ps from it, 615 beyond 40 ps
   Port registers: 0 delay buffers taken out, 48 buffers added ahead of early groups
   [INFO RSZ-0034] Found 463 slew violations.
   [INFO RSZ-0038] Inserted 372 buffers in 462 nets.
   [INFO RSZ-0094] Found 420 endpoints with setup violations.
   final | 0 | 159 | 2 | 0 | 7 | +0.0% | 5.066 | -3272.5 | 0.0 | 0 | u_lookup.r2_rank_groups_q[15]_reg/D
   [INFO RSZ-0046] Found 1023 endpoints with hold violations.
   final | 0 | 45 | 0 | +0.2% | 5.006 | 0.000 | ctx_page[371]_reg/SI
   ECO: 1751 cells new, resized or moved, 1944 nets to route again
   6_eco_grt: tns max 0.0, wns max 0.0
   worst slack min 5.0

On mixed parasitics the repair cleared setup and hold. Its first detailed
route (commit d4c6fc7) kept the old wires of the untouched nets, but the
router took the guide of every net and assigned tracks to all of them
again, so the first pass met its own copies:

.. code-block:: text

   [INFO DRT-0184] Done with 599554 vertical wires in 13 frboxes and 467504 horizontal wires in 8 frboxes.
       Completing 20% with 1929229 violations.
       Completing 30% with 2505188 violations.
   18:16:42 end 6_eco_route rc=137

The process grew to 47.5 GB and was ended by the kernel for lack of memory.
Commit 8d6015f takes the wires off every net (101,757) before the route,
so the whole design is routed again from the guides, which are the first
global route's for the untouched nets and the incremental route's for the
1,944 changed ones.

8 ECO route of run 15
=====================

The route of the whole design from the guides (commit 8d6015f) took the
wires off 101,757 nets and ended with no violation after six passes
(49,833, 9,864, 7,968, 253, 6 and 0) in 1 h 34 min at a peak of 42.0 GB.
Its extracted timing, read by the flow, gave the following.

.. code-block:: text

   6_eco: tns max -25242.7, wns max -166.8, worst slack max -166.8
   worst slack min -111.5
   Clock pins: 1896 port registers -60.4 to 133.2 ps from the mean of 788.8 ps, 349 beyond 62.5 ps;
               42 of 13136 clock pins over 60 ps of slew

The following table gives the routed database before and after the ECO
stage, both extracted and read by the flow at SS.

=================================  ===============  ===============
Figure                             6_route          6_eco
=================================  ===============  ===============
setup                              -131.1 ps        -166.8 ps
TNS                                -23.4 ns         -25.2 ns
hold                               -39.7 ps         -111.5 ps
mean clock arrival at the flops    754.1 ps         788.8 ps
port registers from the mean       -67.6 to +45.8   -60.4 to +133.2
port registers beyond 62.5 ps      61               349
clock pins over 60 ps of slew      253              42
=================================  ===============  ===============

The far-sink clock buffers did their job on slew, but the new route of
every net, the clock tree among them, undid the repair, which had been
judged on the old wires: the clock arrived 35 ps later on average and
unevenly, so the port registers and the hold checks moved most. The ECO
stage as it stands makes timing worse, so commit 625bfb7 takes it out of
the chain again and the final views read 6_route.odb. An ECO that keeps
the wires of the untouched nets needs the router to leave them alone: with
their guides in the database it routes them again (section 7), so the next
attempt removes the guides of the untouched nets before the route, which
was not tried here. The final views of 6_eco.odb were not written.

9 Not checked
=============

Run 15 has no sign-off run: its figures are the flow's own, read on the
extracted database in the ECO stage's session. The flow's figures equalled
the sign-off command's on run 14, but clock slew at TT, the electrical
check, mbist and shift mode and the corners other than SS and FF were not
read for run 15. The tree trials were judged on placement estimates only.
The memory of the detailed router was not traced to its cause, and the
hold-repair count at the start of the ECO repair (section 6) was not
explained. No final views, sign-off run or project checks were made from
run 15. The memory guard and the kernel stopped two jobs:
the ECO route trial on run 14 (section 6), the first ECO route of run 15
(section 7). The testbench's mutant run was paused for 22
minutes during run 15's detailed route to keep memory for the router.
