.. ============================================================================
.. 18-sram-halo-grid.rst  Whole make signoff with the 1 um SRAM grid halo
.. ============================================================================

=================================================
Run 18: make signoff with the 1 um SRAM grid halo
=================================================


1 What was run
==============

Run 18 is `make signoff` in a clean clone of commit 530496c on an empty
build folder, with openroad on 8 threads and an empty HOME, from start to
finish as one command. The commit changes only the grid stage from run 17:
the SRAM grid's halo, which is also the keep-out of the core straps, is
1 um above and below each macro instead of 2 um. The trials of section 7
ran beside it on run 17's databases, and none of their files entered the
run. The following table gives the stages.

==================  ===========  =============================================
Stage               Time         Result
==================  ===========  =============================================
synthesis           1 min 21 s   10,824 um2
floorplan, grid     2 min 13 s   core 355.968 x 222.480 um
global placement    4 min 42 s   16 chains of 825 to 826 flops
legal placement     9 min 13 s
clock tree          19 min 14 s  setup -15.8 ps, 31 port registers past 62.5 ps
hold stage          2 min 48 s   setup -24.0 ps
global route        59 min 16 s  setup -64.8 ps, TNS -0.24 ns, hold -11.1 ps
detailed route      1 h 30 min   no violation after six passes
final views         5 min 5 s    setup -91.8 ps in func (flow view)
==================  ===========  =============================================

2 Stages before the global route
================================

The grid's new straps lie outside the rows, so placement, the tree and
the hold stage printed run 17's lines to the tenth of a picosecond.

.. code-block:: text

   5_cts: tns max -28.0, wns max -15.8, worst slack max -15.8
   Clock pins: 1896 port registers -64.1 to 41.0 ps from the mean of 719.5 ps, 31 beyond 62.5 ps;
               371 of 13136 clock pins over 60 ps of slew
   5_hold: tns max -96.4, wns max -24.0, worst slack max -24.0

3 Global route
==============

The new strap ends in the band between the last rows and the macros change
the M5 resources there, and the first route came out different from run
17's, with less overflow but a worse start for the repair. Which nets moved
was not traced.

.. code-block:: text

   Total          8793640       2681278           30.49%             3 /  0 / 14
   6_grt_first: tns max -74402.1, wns max -485.3, worst slack max -485.3
       final | 60 | 605 | 8 | 1 | 20 | -0.0% | 10.069 | -3290.0 | 0.0 | 0 | _150757_/ENA
   [INFO RSZ-0046] Found 682 endpoints with hold violations.
       final | 16 |   4 | 0 | +0.2% | -11.075 | -11.075 | u_lookup.r2_lines_q[51]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   6_grt: tns max -241.8, wns max -64.8, worst slack max -64.8

The hold repair began at -64.3 ps on the write enable of the collar of
location macro L[0][0] and ended at -11.1 ps on a scan hop, with the
warning above. Run 17's ended at +5.0 ps. The worst setup path of the stage
runs from the pipeline write data pw_data[76] to the victim choice of the
lookup unit (u_lookup.r2_victim_nonzero_q).

The following table compares the stage with run 17's.

==============================  ================  ================
Figure                          Run 17            Run 18
==============================  ================  ================
first route overflow            43 tracks         14 tracks
setup after the first route     -327.9 ps         -485.3 ps
setup after repair              +9.9 ps           +10.1 ps
hold after repair               +5.0 ps           -11.1 ps
setup after the second route    -41.7 ps          -64.8 ps
TNS after the second route      -0.35 ns          -0.24 ns
==============================  ================  ================

4 Detailed route and final views
================================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48834.
   [INFO DRT-0199]   Number of violations = 9347.
   [INFO DRT-0199]   Number of violations = 7623.
   [INFO DRT-0199]   Number of violations = 332.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:49:06, elapsed time = 01:27:46, memory = 35209.92 (MB), peak = 40984.86 (MB)

   7_final  func   setup WNS    -91.8 ps TNS    -4628.2 ps (ss)   hold WNS    -19.5 ps TNS     -629.9 ps (ff)
   7_final  mbist  setup WNS    -91.8 ps TNS    -3923.5 ps (ss)   hold WNS    -19.5 ps TNS     -619.4 ps (ff)
   7_final  shift  setup WNS   4309.8 ps TNS        0.0 ps (ss)   hold WNS      4.2 ps TNS        0.0 ps (ff)

The memory peak is that of run 17 (40.9 GB).

5 Sign-off run
==============

The sign-off command took 58 min beside the project's checks and ended as
follows.

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 993 s
           fail slew/func/SS: 695 pins over; worst _107140_/A1 0.6611 ns (at most 0.32)
   OPEN  slack        61 of 72 items passed, 996 s
           fail setup/func/SS: -0.091844 ns (at least 0), u_directory.wr_loc_data[106]_reg/QN to u_lookup.r2_victim_nonzero_q_reg/D; 200 of 29989 endpoints miss, by 4.391 ns in all
           fail hold/func/SS: -0.031351 ns (at least 0), bist_addr[0]_reg/QN to u_directory.g_way[0].g_bank[0].u_loc.bist_addr[0]_reg/D; 26 of 29943 endpoints miss, by 0.228 ns in all
           fail hold/func/FF: -0.019544 ns (at least 0), free_unreserved[0]_reg/QN to u_lookup.r2_blocks_ok_q[0]_reg/D; 119 of 29943 endpoints miss, by 0.6877 ns in all
           fail setup/mbist/SS: -0.091844 ns (at least 0), u_directory.wr_loc_data[106]_reg/QN to u_lookup.r2_victim_nonzero_q_reg/D; 159 of 30152 endpoints miss, by 3.686 ns in all
           fail hold/shift/FF: -0.022611 ns (at least 0), u_mbist.bist_sel_q_reg/QN to u_directory.u_bist_loc.bist_sel_q_reg/D; 120 of 30162 endpoints miss, by 0.7103 ns in all
   FAIL  ir           2 of 3 items passed, 1260 s
           fail pending/*: nothing fails under the pending row lme_slice:ir: remove the row
   PASS  gatesim      24 of 24 items passed, 1580 s
   PASS  mutants      2 of 2 items passed, 2673 s
           note: survivor 2 (all): rtl/lme_scheduler.sv:1318: bit 0 of a constant inverted in 'write_queue_count[p] < 3'd3', in the logic of u_scheduler.issue_room
   OPEN  drc          3 of 4 items passed, 2689 s
           fail rule/M4.S.2: 286 of 'Min. horizontal spacing between M4 : 40nm' at (209.97, 67.12) in lme_slice, ...
   OPEN  clocks       15 of 24 items passed, 3487 s
           fail port_skew/func/SS/clk: 0.1594 ns (at most 0.0625), u_directory.g_way[0].g_bank[0].u_loc.u_collar.compare_q_reg/CLK at 0.8897, mean 0.7303; 4 of 1926 port registers over
           fail slew/func/TT: 194.02 ps (at most 60), pw_data[55]_reg/CLK; 212 of 13211 pins over
   SIGNOFF FAIL lme_slice (not signed off): 22 passed; failed: ir; open: drc, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ir check itself passed on both rails (VDD 2.42%, 16.9 mV at the SRAM
clock buffer sram_clkbuf_11 by the north edge; VSS 2.71%, 19.0 mV at
location macro L[0][0]), and the failure is the pending row of run 17,
which has nothing left under it and is removed. The gate-level MBIST runs
on the final netlist read a clean result on all 22 macros in 2,820 cycles
and then the injected fault. The mutants check ran the bench of commit
530496c, before the write-address lead check of commit 15e47e1, so the
survivor of run 17 stays in it. The same check on commit 15e47e1 catches
30 of 30 and 20 of 20.

`make signoff` then wrote the hand-off views and read each back (14
read-back lines, among them the LEF's 1,863 pins on their planned edges,
the GDS box equal to the LEF's, the three SDC files read without the
helper with the slack as written, and the SPEF at SS and FF with one
unannotated driver, ahb_htrans[0]). It ended with exit status 2 at 07:24,
4 h 36 min 44 s after the start, because the sign-off run failed. No other
step failed. The command's figures are in runs/signoff.csv, which
`signoff --record` wrote.

The project's checks on the final views passed: SLVT 4.0%, gated flops
99.3%, no unknown control output after reset, 16 chains of 825 to 826
flops, idle power 9.6% (1.164 of 12.116 mW), utilization 56.1%, and the
286 M4.S.2 markers all inside SRAM abstracts (11 macros). The following
table compares the sign-off figures of runs 17 and 18.

=================================  ================  ================
Figure                             Run 17            Run 18
=================================  ================  ================
setup, func, SS                    -92.6 ps          -91.8 ps
failing setup endpoints, func      203               200
setup, mbist, SS                   -86.7 ps          -91.8 ps
hold, SS                           -22.7 ps          -31.4 ps
hold, FF                           -21.4 ps          -19.5 ps
failing hold endpoints, func, FF   71                119
port registers past 62.5 ps, SS    3                 4
worst port-register skew, SS       108.2 ps          159.4 ps
clock pins over 60 ps, TT          213               212
worst clock-pin slew, TT           172.9 ps          194.0 ps
slew misses, SS                    615               695
IR drop VDD / VSS                  4.29 / 2.71%      2.42 / 2.71%
idle power                         9.6%              9.6%
lookup pipeline                    -46.8 ps          -91.8 ps
=================================  ================  ================

The worst setup path has moved from the address of location macro L[3][1]
(run 17) to the forwarding of the pipeline's location write data into the
victim choice of the lookup unit, which is also the lookup pipeline's
worst path. The global-route stage had that path at -64.8 ps already, so
the route of run 18, not the grid itself, set the new worst path. The
same location collar compare register of L[0][0] is the latest port
register again, now at 889.7 ps.

6 Clock report and lookup pipeline
==================================

The project's clock report (scripts/clock_report.tcl) gave the following
insertion delays on the final database.

==========  ==========  ==========  ==========  ==========  =====================
Corner      Min (ps)    Mean (ps)   Max (ps)    Skew (ps)   Port registers (ps)
==========  ==========  ==========  ==========  ==========  =====================
SS          652.0       730.4       918.4       266.4       -49.5 to +50.1
TT          494.5       542.4       674.2       179.7       -31.3 to +49.1
FF          395.2       436.7       540.1       145.0       -26.6 to +47.5
==========  ==========  ==========  ==========  ==========  =====================

.. code-block:: text

   LOOKUP pipeline_registers 1719 queue_registers 84 macros 16
   LOOKUP worst_setup_ps -91.8
   LOOKUP failing_endpoints 8


7 Trials beside the run
=======================

7.1 Grid on run 17's routed database
------------------------------------

Before the run, the grid of run 17's final database was taken up
(``pdngen -ripup``) and built again with the 1 um halo, and the sign-off
command's power and IR checks ran alone on that database
(``signoff run --only power,ir``). The M5 straps under line buffers 0 and
2 now end at 158.991 um, over the rail at 158.76 um.

.. code-block:: text

   wire M5 283.392 147.903 283.512 158.991
   PASS  ir           2 of 2 items passed, 786 s
   Percentage drop  : 2.42 %    (VDD)
   Percentage drop  : 2.71 %    (VSS)

The following table compares the two grids on the same database.

==========  ==============  ==========================
Rail        2 um halo       1 um halo above and below
==========  ==============  ==========================
VDD         4.29% (30 mV)   2.42% (16.9 mV)
VSS         2.71%           2.71%
==========  ==============  ==========================

7.2 Useful skew on the SRAM clocks
----------------------------------

On run 17's final database the SRAM clocks arrived 752 to 890 ps at SS,
against a mean of 734.8 ps at the flops, while the tree stage had aimed
them 30 ps ahead of the median flop. The SRAM's own buffer took 84 to
118 ps (a BUFx4 into 25 fF) where the stage had taken 30 ps, and tag
macro T[0][1] hung below the buffer of T[0][0] (890 ps). The worst setup
slack into and out of each macro on that database shows room on the other
side of most macros.

============  ===========  ==============  ==============
Macro         Clock (ps)   Into (ps)       Out of (ps)
============  ===========  ==============  ==============
L[0][0]       800.7        +39.5           -51.4
L[1][1]       883.3        +17.8           -38.3
L[2][1]       852.7        -56.4           +35.5
L[3][1]       828.9        -92.6           +105.2
T[0][1]       890.4        +382.3          +2.5
line buffers  769 to 788   -6.9 to -23.9   +121 to +387
============  ===========  ==============  ==============

The tree stage was given a step that moves each SRAM clock by half the
difference between the worst setup slack out of the macro and into it,
over three rounds, from a later or earlier tree node or a chain of BUFx4
delay stages, with the measured error of each choice carried into the
next. Both trials ran the tree stage (split at the tree builder into two
scripts, whose sum was the stage under trial) and the hold stage on run
17's legal placement.

The first trial allowed 150 ps a round with no hold bound. It moved the
line buffers to 930 to 1,010 ps, and the hold repair of the tree stage
then stopped at -49.3 ps on the address of line buffer 3 and took setup
from their inputs.

.. code-block:: text

   final |  398 |  37 |  0 | +2.0% | -49.259 | -91.638 | u_scheduler.u_line_buffer.g_buf[3].u_ram.u_macro/addr_in[1]
   5_cts: tns max -75.8, wns max -20.3, worst slack max -20.3

The second trial keeps every SRAM clock within 100 ps of its first
arrival and moves a macro later only by its hold slack before repair less
10 ps where its inputs meet hold. The line buffers stayed at 671 to 718
ps, the location macros went to 724 to 772 ps, and the tag macros could
not be brought earlier than 689 ps, because the directory gate output is
the earliest node behind the gate.

The second trial was better than run 17 at the tree stage and about even
after the hold stage, on placement estimates. Its global-route stage ran
with the committed stage script, after run 18's detailed route had ended,
and lost there.

.. code-block:: text

   5_cts: tns max -19.4, wns max -8.6, worst slack max -8.6
   5_hold: tns max -132.6, wns max -25.2, worst slack max -25.2
   final | 69 | 791 | 21 | 0 | 36 | -0.0% | -48.404 | -5280.2 | -798.1 | 122 | _150559_/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   6_grt: tns max -1552.7, wns max -144.8, worst slack max -144.8

The following table compares the trials with run 17 on the same legal
placement.

==============================  ==========  ===========  ===========
Figure                          Run 17      Trial 1      Trial 2
==============================  ==========  ===========  ===========
tree stage setup                -15.8 ps    -20.3 ps     -8.6 ps
tree stage TNS                  -28.0 ps    -75.8 ps     -19.4 ps
tree stage hold after repair    +1.1 ps     -49.3 ps     +5.0 ps
hold stage setup                -24.0 ps    -24.1 ps     -25.2 ps
hold stage TNS                  -96.4 ps    -133.6 ps    -132.6 ps
global-route repair             +9.9 ps     --           -48.4 ps
global-route stage setup        -41.7 ps    --           -144.8 ps
global-route stage TNS          -0.35 ns    --           -1.55 ns
==============================  ==========  ===========  ===========

The worst paths of the second trial's global-route stage end at location
macro L[2][1] from the collar select register (-144.8 ps) and at the
lookup unit's victim choice from the pipeline write data (-143.1 ps). The
step rests on slacks before any repair, on placement estimates, and moves
clocks by up to 100 ps, so it changes the paths that the global-route
repair then has to meet. The step was not committed. A skew step on the
routed estimates of the global-route stage, or on the extracted view, is
the next form of the idea.

8 Global-route estimates against extraction
===========================================

Run 17's setup went from -41.7 ps at the global-route stage to -92.6 ps on
its final views, and its hold from +5.0 to -22.7 ps. Its hold-stage
database and its final database hold the same netlist, so the two views
were compared net by net. On a sample of 2,246 clock nets and 1,539 signal
nets, the wire delay (latest load arrival less the driver's output) of the
nets with more than 5 ps of it came out longer on the extracted
parasitics of the flow's own SPEF.

==============  ======  ====================  =======================
Nets            Count   Wire delay, sum       Final over global route
==============  ======  ====================  =======================
clock           274     3,637 to 4,053 ps     1.11 (median)
signal          621     12,627 to 14,311 ps   1.13 (median)
==============  ======  ====================  =======================

The wire capacitance of the 18,641 nets over 3 fF is 5.0% higher on the
extracted view (7.5% on nets over 30 fF), and the sum of their resistor
values is 6.3% lower, so the longer delays come from where the load sits
on the routed tree and from the coupling, not from the layer resistance
alone. The estimates of the global-route stage were not recalibrated.

The worst hold path of run 17 shows the effect on the clock. From the BIST
controller's bist_addr[5] register to the collar register of location
macro L[0][0], the launching clock is 658.2 ps on the global-route
estimates and 663.7 ps extracted, while the capturing collar register,
on the directory register tree below the directory gate, moves from 879.0
to 921.3 ps. The repair of the global-route stage saw +24.1 ps on that
path and left it, and sign-off then measured -22.7 ps.

A wider hold margin at global route is not a fix on its own. On run 18's
global-route database, under the flow constraints that time every mode,
the register data pins below each hold slack are counted in the following
table (42,895 pins with a hold check).

==============  ==========
Hold slack      Data pins
==============  ==========
below 0 ps      3
below 5 ps      9
below 15 ps     3,294
below 25 ps     8,245
below 45 ps     15,073
==============  ==========

Sign-off misses by up to 31.4 ps, so a margin that covers it would send
the repair to about a third of the registers. On the traced path the error
sits in the estimate of the capturing clock's leaf nets, and the fix
belongs there.

9 Not checked
=============

The IR figures of section 7.1 come from run 17's routed database with
its grid rebuilt, not from a route on the new grid. The trials of section
7.2 ran the tree stage as two scripts split at the tree builder, and
neither reached a detailed route. The estimates of the global-route stage
were not recalibrated against extraction (section 8), and the ECO stage
was not run. The difference between the sign-off command's 1,926 port
registers and the project's 1,896 was not traced.
