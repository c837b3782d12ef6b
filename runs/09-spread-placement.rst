.. ============================================================================
.. 09-spread-placement.rst  Spread placement and repair at global route
.. ============================================================================

===================================================
Run 09: spread placement and repair at global route
===================================================

1 Cause of the stalled router
=============================

The detailed router of run 08 stalled at about 32,000 violations. Its
database held 114,454 instances, of which 11,568 were HB4xp67 delay cells
from hold repair and 10,266 were tap cells, in 14,474 um2 of cells, under a
third of the core that the macros leave free. A density map of that
database in 5 um bins showed the logic packed at 50 to 80% in the middle
band and the north-east, with the hottest bins at 90 to 98% along the east
edge, while the west end of the band and the south-east stayed empty. The
global router's congestion map showed the same two regions at their limit.

The following table gives the bins of free core area by their cell
density (run 08, 6_grt.odb).

==========  ==========
Density     Bins
==========  ==========
0 to 10%    581
10 to 50%   443
50 to 60%   230
60 to 70%   295
70 to 80%   138
80 to 100%  25
==========  ==========

The global placer had spread the cells to its target density of 0.60 and
no further, and timing repair and the delay cells filled the bins up from
there. Two further causes were found in the flow's settings.

* 7,282 of the delay cells drove the SI pin of a scan flop. At FF a scan
  hop has about 30 ps from clock to QN against 12 ps of SI hold and 8 ps
  of uncertainty, so the hold margin of 15 ps made nearly every hop fail.
* The platform's reserve of 0.25 on every routing layer had been lowered to
  0.10 to clear the global router's overflow, so the global routes
  promised the detailed router more tracks than the crowded band has.

2 Trials at placement and global route
======================================

Each trial started from a database of run 08 and changed one thing. The
placed overflow is the global router's estimate after legal placement at a
reserve of 0.25.

==============================================  ==============  ==========
Trial                                           Placed setup    Overflow
                                                slack (ps)      (tracks)
==============================================  ==============  ==========
Run 08 as built, density 0.60                   +15.0           739
Density 0.45                                    +13.1           138
Density 0.50, routability-driven placement      +12.8           190
==============================================  ==============  ==========

A reserve of 0.50 on M2, 0.30 on M3 and 0.15 above, tried at global route
on run 08's hold-stage database, moved 154,000 um of wire off M2 but left
757 tracks of overflow on M4 and M6. The band's east-west traffic has only
M2, M4 and M6, so the reserve on M2 was not kept.

The flow now places at a density of 0.45, repairs hold with a margin of
5 ps, routes globally at the platform's reserve of 0.25, and repairs slew,
setup and hold on global-route parasitics before the detailed route.

3 Clock tree and hold stage
===========================

Run 09 rebuilt the frozen RTL from synthesis with these settings. Placement
repeated the trial at a density of 0.45 (+13.1 ps). After the tree, the
setup repair left fewer misses and the hold repair far fewer delay cells.
The following table compares the two runs on placement parasitics under the
flow constraints.

==============================  ==============  ==============
Figure                          Run 08          Run 09
==============================  ==============  ==============
Tree stage setup WNS            -81.3 ps        -19.0 ps
Tree stage setup TNS            -1.84 ns        -0.16 ns
Hold endpoints before repair    11,867          6,218
Hold stage setup WNS            -76.9 ps        -30.5 ps
Hold stage setup TNS            -2.30 ns        -0.33 ns
Hold stage hold WNS             +8.8 ps         +5.0 ps
HB4xp67 delay cells             11,568          6,837
Delay cells on an SI pin        7,282           3,774
Bins at 60% density or more     163             53
==============================  ==============  ==============

The hold stage's second repair added 23 delay cells and ended with hold
met at its 5 ps margin.

4 Global route and its repair
=============================

The first global route of run 09 took 10.8 minutes on 8 threads and left
312 tracks of overflow at the reserve of 0.25 (M4 190, M6 74, M2 46, M5 2).
Timed on its parasitics under the flow constraints, setup missed by far more
than in run 08.

.. code-block:: text

   6_grt_first: tns max -298745.5, wns max -425.5, worst slack max -425.5

repair_design then took about 25 minutes on one thread for 561 slew and 4
capacitance misses (972 buffers, 149 resized cells) and left the worst slack
as it was (-426.6 ps). repair_timing found 2,997 failing endpoints and had
not finished its first pass after 21 minutes, when the stage was stopped.
Each change is routed again incrementally to be timed, and with this much
overflow that is slow. An earlier trial on run 08's database, with its
overflow of 1,401 tracks, showed the same in repair_design (40 minutes) and
in an incremental route after legalization that had not ended after 25
minutes.

5 Unit clock gate
=================

A separate session timed the same first route and listed the 2,000 worst
endpoints. The worst groups are the output registers (near_head,
far_req_addr, near_req_addr), the parked-request counter and the fine-gate
enables, and nearly all their paths start in the in-flight unit. Its unit
gate, an ICGx1 near the clock root, drives a buffer beside it and the root
buffer of the unit's tree 40 um away.

.. code-block:: text

     2   25.8  403.9  183.7  790.4 ^ u_cg_inflight.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                29.3    2.2 1172.7 ^ u_inflight.x3_ok_q_reg/CLK (SDFHx1_ASAP7_75t_L)
                21.8    0.5 2026.3 ^ u_regs.count_parked_q[31]_reg/CLK (SDFHx1_ASAP7_75t_L)
                            -425.5   slack (VIOLATED)

The launching flop's clock arrives at 1,172.7 ps, and the capturing flop's
at 776.3 ps in its own cycle, so 396 ps of the miss is clock skew, most of it
behind the weak gate. The tree builder had balanced the tree on the
placement estimate, which did not show that slew. The tree stage now sizes
the five unit gates (u_cg_*.u_icg) to ICGx4 before the tree is built.

A trial of the tree and hold stages with that change, on run 09's placed
database (6 threads), gave the figures below under the flow constraints.

==================================  ==============  ==============
Figure                              ICGx1 gates     ICGx4 gates
==================================  ==============  ==============
Tree stage setup WNS (placement)    -19.0 ps        -4.5 ps
Tree stage setup TNS (placement)    -0.16 ns        -0.01 ns
Hold stage setup WNS (placement)    -30.5 ps        +4.5 ps
Hold stage hold WNS (placement)     +5.0 ps         +5.0 ps
Median clk latency at SS            743 ps          704 ps
First global route, setup WNS       -425.5 ps       -379.4 ps
First global route, setup TNS       -298.7 ns       -134.1 ns
First global route, hold WNS        --              -161.8 ps
==================================  ==============  ==============

The tree stage took 42 minutes instead of about an hour. On the first
global route the worst paths now run from the line buffers' read select to
near_axi_wdata and the near write entries. An AO21x1 there drives 54.3 fF
with 885 ps of slew to an OA21x2 77 um away in the same row. About 54 fF is
some 300 um of wire, so the global route takes that net around the line
buffers rather than across them. Over a macro only M6 runs east to west,
because the macros block M1 to M4, and M6 carried 74 tracks of overflow. The
worst slews in the design (up to 1,319 ps on a scan-enable branch beside the
line buffers) sit in the same region.

The guides of run 09's own first route show that net's path. From the
OA21x2 at x = 256 um it runs west to x = 233 um, south on M3 and M5 to
y = 119 um below the line buffers, east on M6 to x = 350 um, and back north
on M2 and M3 to the AO21x1. The straight path at y = 153 um would cross the
line buffers, and the router found no room for it on M6 there.

6 Detailed route on the spread placement
========================================

To judge routability before the repair was settled, the detailed router ran
on the first global route of run 09's hold-stage database (before the unit
gate change, no repair at global route, 8 threads).

=====================  ==============  ==============  ==============
Pass                   Violations      Time            Peak memory
=====================  ==============  ==============  ==============
Run 08, first          80,924          67 min          36.7 GB
Run 08, second         33,907          78 min          38.1 GB
Run 09 trial, first    52,974          58 min          36.5 GB
Run 09 trial, second   12,121          59 min          37.7 GB
=====================  ==============  ==============  ==============

The first pass left a third fewer violations than run 08's, and the second
pass cut them to 12,121, against 33,907 in run 08. End-of-line keep-outs and
shorts on M2 are still the largest part.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52974.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0      1   5249    209   1437     40   1116     26    228     30    373     10     10
   eolKeepOut           0      0  16677      0   2606      0   2364      0    144      0     81      0      0

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12121.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Short                0    843     32    373      2    375      6     19      0      3      0
   eolKeepOut           0   3831      0    834      0   1094      0    140      0     24      0

The trial shared the machine with other trials for most of its two passes,
so its times are not clean figures. It was stopped in its third pass.

A last trial moved the lower line buffers 14.04 um down, which opens a
channel of 52 rows through both buffer columns, and placed the design
again from the same synthesis (6 threads). The following table compares the
placed overflow at a reserve of 0.25 with the trial at a density of 0.45.

==========  ==========  ==========
Layer       No channel  Channel
==========  ==========  ==========
M2          36          27
M4          63          51
M5          0           1
M6          39          31
Total       138         110
==========  ==========  ==========

Setup slack at placement was +11.9 ps against +13.1 ps, and the floorplan
check and the early sign-off run passed on the new placement. The channel
is now part of the floorplan. Its effect on the global route's detours and
on timing at global route has not been measured.

A clean-checkout run of the test command on the new floorplan failed in
the project's checks on faulty inputs.

.. code-block:: text

   BAD-INPUT scan MISSED (exit 2, CHECK scan FAIL n/a n/a (iverilog failed:
   build/checks_bad/scan_open_si.v:390249: error: 'scan_en_branch_0' has
   already been declared in this scope.

The scan-enable buffers of the global-placement stage gave their output
nets their own names, which a database allows and Verilog does not. On the
earlier floorplan those buffers had not reached the netlist under these
names, so the clash had not shown. The nets are now named
scan_en_leaf_net_N and scan_en_branch_net_N, and the checks on faulty
inputs passed 5 of 5 on the new placement with its nets renamed so.

7 State of the flow and next steps
==================================

The committed flow opens a channel through the line buffers, places at a
density of 0.45, sizes the unit gates before the tree, repairs hold with a 5 ps margin, and at global route repairs slew,
setup and hold on global-route parasitics before a second full route. That
last stage has not run to its end. Its repair took about 25 minutes for slew
alone, and the setup repair had not finished one pass after 21 minutes, on
a database with 312 tracks of overflow and 2,997 failing endpoints.

The next steps follow from the figures above.

* East-west nets could cross the line buffers only on M6, which was full
  there. The channel through the buffers is a first change, and the global
  route of the new floorplan must show whether the detours are gone, since
  repair on placement parasitics does not see them.
* The detailed router left 12,121 violations after its second pass on the
  spread placement, most of them end-of-line keep-outs on M2. Whether its
  later passes reach zero was not seen in this run.
* The repair at global route needs a bounded form, or a database that
  reaches it with far fewer failing endpoints.

8 Not checked
=============

No detailed route of run 09 finished, so extraction, the final netlist,
SPEF and GDS, the sign-off run, IR drop and the project's checks on the
final views were not reached. The per-mode reports of the tree and hold
stages were not made for run 09, so its figures are under the flow
constraints only. The unit-gate change was tried on the tree and hold
stages alone, and the global-route stage as committed has not run with it.
