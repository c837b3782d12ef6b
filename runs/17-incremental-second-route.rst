.. ============================================================================
.. 17-incremental-second-route.rst  Whole make signoff, incremental second route
.. ============================================================================

=====================================================
Run 17: make signoff with an incremental second route
=====================================================


1 What was run
==============

Run 17 is `make signoff` in a clean clone on an empty build folder, on a
machine that held no earlier result, with openroad on 8 threads. It began
at commit 5a0f494. The stages up to the hold stage ran from that commit
and reproduced run 15 to the tenth of a picosecond (section 2). The
global-route stage ran twice on the same hold-stage database, side by
side: by make at commit 5a0f494, which routes the repaired design again
from scratch, and by the same openroad command in a second clone at the
commit that became bf701d6, which routes only the nets that legalization
moved (section 3). The second result was kept. The clone was then brought
to commit bf701d6, the stage's content stamp was renewed, the database of
the incremental stage was put in the build folder, and `make signoff` went
on from the detailed route. Every input of the later stages is that of
commit bf701d6, and the commits between 5a0f494 and bf701d6 change no
file that a stage before the global route reads, so a clean checkout of
bf701d6 gives the same database through the detailed route.

The following table gives the stages.

==================  ===========  =============================================
Stage               Time         Result
==================  ===========  =============================================
synthesis           1 min 30 s   10,824 um2
floorplan, grid     2 min 37 s   core 355.968 x 222.480 um
global placement    5 min 21 s   16 chains of 825 to 826 flops
legal placement     3 min 56 s   setup +10.8 ps on placement estimates
clock tree          23 min 1 s   setup -15.8 ps, 31 port registers past 62.5 ps
hold stage          3 min 4 s    setup -24.0 ps, hold repaired with 331 buffers
global route        56 min 32 s  setup -41.7 ps, TNS -0.35 ns (incremental)
==================  ===========  =============================================

2 Stages before the global route
================================

The clock-tree and hold stages printed the lines of run 15.

.. code-block:: text

   Port registers: 1896, mean arrival 718.4 ps, -37.1 to 54.3 ps from it, 166 beyond 40 ps
   5_cts: tns max -28.0, wns max -15.8, worst slack max -15.8
   Clock pins: 1896 port registers -64.1 to 41.0 ps from the mean of 719.5 ps, 31 beyond 62.5 ps;
               371 of 13136 clock pins over 60 ps of slew
   [INFO RSZ-0046] Found 325 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 331 hold buffers.
   5_hold: tns max -96.4, wns max -24.0, worst slack max -24.0

3 Second global route
=====================

Runs 14 and 15 lost most of the global-route repair in the second route,
which took every net up again from scratch after legalization (run 15:
+10.0 ps after repair, -106.7 ps after the route). The cause is that the
repair is judged on the routes of the first pass, with each move routed
incrementally, and the route from scratch then spreads the congestion
differently and changes layers and detours of nets that the repair never
touched. Commit bf701d6 runs detailed placement inside an incremental
route twice, after repair_design and after the timing and hold repair,
so that only the nets of moved cells are routed again. The earlier comment
in the stage, that an incremental route after legalization ran 25 minutes
without ending on run 08's crowded placement, no longer holds on the
padded placement: the whole stage took less time than the one with the
route from scratch.

.. code-block:: text

   from scratch (5a0f494)
       final | 65 | 547 | 8 | 1 | 19 | -0.0% | 10.012 | ... | 0 | near_req_addr\[18\]_reg/D
   6_grt: tns max -9259.4, wns max -106.7, worst slack max -106.7
   incremental (bf701d6)
       final | 63 | 500 | 5 | 1 | 16 | -0.0% |  9.896 | ... | 1 | _150613_/ENA
   6_grt: tns max -345.4, wns max -41.7, worst slack max -41.7

The following table compares the two on global-route parasitics at SS.

==============================  ================  ================
Figure                          From scratch      Incremental
==============================  ================  ================
setup after repair              +10.0 ps          +9.9 ps
setup after the second route    -106.7 ps         -41.7 ps
TNS after the second route      -9.26 ns          -0.35 ns
slew misses                     528               84
capacitance misses              1                 0
hold after repair               +3.2 ps           +5.0 ps
stage time                      1 h 2 min         56 min 32 s
==============================  ================  ================

The worst path of the incremental stage runs from the near_axi_wready
port through an AND2 and an AO21x1 (155 ps, 370 ps of slew) to the enable
of a fine clock gate in the scheduler, whose setup is 107 ps at that
slew. The incremental route prints no congestion report of its own, so
its overflow is not known before the detailed route.

4 Detailed route
================

The detailed route took 1 h 30 min for the stage (the router itself
1 h 27 min 28 s) at a peak of 40.9 GB, and ended with no violation after
seven passes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47114.
   [INFO DRT-0199]   Number of violations = 8940.
   [INFO DRT-0199]   Number of violations = 7081.
   [INFO DRT-0199]   Number of violations = 241.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:46:32, elapsed time = 01:27:28, memory = 34496.23 (MB), peak = 40891.93 (MB)

The first pass started from fewer violations than run 15's (49,363) on
the same placement and tree, so the incremental second route left the
router no harder a start. The memory peak is that of runs 14 and 15, so
a trial still cannot run beside a detailed route (section 8).

5 Final views
=============

The final views took 12 min. The flow's own extracted timing of each
mode, at SS for setup and FF for hold, is given below.

.. code-block:: text

   7_final  func   setup WNS    -92.6 ps TNS    -4862.5 ps (ss)   hold WNS    -21.4 ps TNS     -279.0 ps (ff)
   7_final  mbist  setup WNS    -86.7 ps TNS    -3972.5 ps (ss)   hold WNS    -21.4 ps TNS     -254.9 ps (ff)
   7_final  shift  setup WNS   4282.2 ps TNS        0.0 ps (ss)   hold WNS    -12.1 ps TNS      -12.1 ps (ff)

The following table compares the final views of runs 14 and 17, both
extracted and read by the flow.

=================================  ================  ================
Figure                             Run 14            Run 17
=================================  ================  ================
setup, func, SS                    -231.4 ps         -92.6 ps
TNS, func, SS                      -29.6 ns          -4.86 ns
setup, mbist, SS                   -165.8 ps         -86.7 ps
hold, FF                           -47.4 ps          -21.4 ps
slew misses at SS (flow view)      988               668
=================================  ================  ================

6 Sign-off run
==============

The sign-off command took about 1 h 3 min beside the project's checks and
ended as follows.

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 1085 s
   OPEN  slack        61 of 72 items passed, 1088 s
           fail setup/func/SS: -0.092562 ns (at least 0), op_way[0]_reg/QN to u_directory.g_way[3].g_bank[1].u_loc.u_macro/addr_in[3]; 203 of 29989 endpoints miss, by 4.041 ns in all
           fail hold/func/FF: -0.021355 ns (at least 0), bist_wbit_reg/QN to u_directory.g_way[0].g_bank[0].u_loc.bist_wbit_reg/D; 71 of 29943 endpoints miss, by 0.294 ns in all
           fail setup/mbist/SS: -0.086732 ns (at least 0), s4_valid_reg/QN to far_req_addr[61]_reg/D; 141 of 30152 endpoints miss, by 3.151 ns in all
   PASS  gatesim      24 of 24 items passed, 1472 s
   FAIL  ir           1 of 2 items passed, 1773 s
           fail drop/VDD: 4.2921 % (at most 3), 30 mV at wire21184 (281.016, 158.76)
   OPEN  drc          3 of 4 items passed, 3026 s
           fail rule/M4.S.2: 286 of 'Min. horizontal spacing between M4 : 40nm' at (209.97, 67.12) in lme_slice, ...
   OPEN  clocks       17 of 24 items passed, 3775 s
           fail port_skew/func/SS/clk: 0.10823 ns (at most 0.0625), u_directory.g_way[0].g_bank[0].u_loc.u_collar.compare_q_reg/CLK at 0.8429, mean 0.7347; 3 of 1926 port registers over
           fail slew/func/TT: 172.94 ps (at most 60), u_lookup.r2_hit_line_present_q_reg/CLK; 213 of 13211 pins over
   SIGNOFF FAIL lme_slice (not signed off): 22 passed; failed: ir; open: drc, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The gate-level runs of the MBIST test on the final netlist, from all ones
and three random starts, each read a clean result on all 22 macros and
then the injected fault:

.. code-block:: text

   FIGURE mbist_cycles 2820
   BIST without the fault: 2820 cycles, done by 5957.5 ns, fault arms at 12000 ns
   BIST with the fault: 2820 cycles
   BENCH PASS

The project's checks on the final views passed: SLVT 3.9%, gated flops
99.3%, no unknown control output after reset, 16 chains of 825 to 826
flops, idle power 9.6% (run 14: 7.9%, the stronger tree of run 15 draws
more), utilization 56.0%, and the 286 M4.S.2 markers all inside SRAM
abstracts. The following table compares the sign-off figures of runs 14
and 17.

=================================  ================  ================
Figure                             Run 14            Run 17
=================================  ================  ================
setup, func, SS                    -231.4 ps         -92.6 ps
failing setup endpoints, func      848               203
setup, mbist, SS                   -165.8 ps         -86.7 ps
hold, FF                           -47.4 ps          -21.4 ps
hold, SS                           -51.5 ps          -22.7 ps
port registers past 62.5 ps, SS    1,146             3
worst port-register skew, SS       223.7 ps          108.2 ps
clock pins over 60 ps, TT          257               213
worst clock-pin slew, TT           165.2 ps          172.9 ps
slew misses, SS                    988               615
capacitance misses, SS             1                 0
IR drop VDD / VSS                  2.40 / 2.70%      4.29 / 2.71%
idle power                         7.9%              9.6%
=================================  ================  ================

The hand-off views were then written from the final database and each
was read back (14 read-back lines, among them the GDS box equal to the
LEF's, the three SDC files read without the helper with the slack as
written, and the SPEF at SS and FF with one unannotated driver,
ahb_htrans[0]). `make signoff` ended with exit status 2 at 02:10, 4 h 54 min
after the start, because the sign-off run failed. No other step failed.

7 Clock report
==============

The project's clock report (scripts/clock_report.tcl) on the final
database gave the following insertion delays at each corner.

==========  ==========  ==========  ==========  ==========  =====================
Corner      Min (ps)    Mean (ps)   Max (ps)    Skew (ps)   Port registers (ps)
==========  ==========  ==========  ==========  ==========  =====================
SS          646.0       734.8       907.9       261.9       -59.1 to +38.6
TT          493.0       545.9       669.8       176.9       -32.6 to +38.2
FF          403.3       440.3       547.9       144.5       -21.8 to +37.8
==========  ==========  ==========  ==========  ==========  =====================

The project's trace counts 1,896 port registers and keeps them within the
limit at every corner. The sign-off command counts 1,926, and the three it
finds past the limit at SS include the location collar compare register
whose data cone holds no port (run 15, section 3). Why the two counts
differ is still not established.

8 Causes found
==============

The IR failure is new. Every node under 0.675 V (72) lies on one VDD rail
at y = 158.76 um between x = 272.4 and 295.1 um, the top rail of the row
just under line buffers 0 and 2, whose bottom edge is at 160.8 um. The
grid's M5 straps over that span end at 158.728 um, 23 nm short of the
rail, so no strap there can feed it and the rail draws its current along
M1 and M2 from beyond the macros. The vias of the grid were not listed, so
this rests on the wires alone. The grid is that of run 14, which gave
2.40%; a BUFx12 clock buffer of the stronger tree and other cells now sit
on that rail. The fix belongs in the grid stage: straps that reach the
last rail under a macro, or no cells on a rail that no strap feeds.

The worst lookup-pipeline path (scripts/lookup_timing.tcl, -46.8 ps on 6
endpoints) runs from the read data of location macro L[0][0] through the
forwarding and way select to u_lookup.r2_sel_q[2].

.. code-block:: text

   LOOKUP pipeline_registers 1719 queue_registers 84 macros 16
   LOOKUP worst_setup_ps -46.8
   LOOKUP failing_endpoints 6
   Startpoint: u_directory.g_way[0].g_bank[0].u_loc.u_macro
   Endpoint: u_lookup.r2_sel_q[2]_reg
        1   25.3   86.3  103.2  797.2 ^ sram_clkbuf_0/Y (BUFx4_ASAP7_75t_L)
        3    3.4    8.3  239.8 1040.5 v u_directory.g_way[0].g_bank[0].u_loc.u_macro/rd_out[124] (fakeram_256x128)
        1    0.8   23.1   31.2 1954.3 v _115346_/Y (OA21x2_ASAP7_75t_R)
                   18.9    0.5 1941.2 ^ u_lookup.r2_sel_q[2]_reg/CLK (SDFHx4_ASAP7_75t_L)
                                -46.8   slack (VIOLATED)

The macro's clock
arrives at 797 ps and the capturing flop's at 691 ps, so the 240 ps access
starts 106 ps late. The directory's SRAM clocks pass four delay buffers of
the tree builder's latency balancing below the directory gate, which
balance the macro pins with the flops, where the macros need an earlier
clock for their access time.

The worst setup path of the global-route stage, from near_axi_wready to
a scheduler clock-gate enable (section 3), is gone from the final view,
whose worst path ends at a location macro's address behind its collar.

9 Not checked
=============

The overflow of the incremental second route is not known (section 3).
The global-route stage of the run was made in a second clone, not by the
make of the main clone, and no whole `make signoff` has run from a clean
checkout of bf701d6. The ECO stage was not run. The difference between the
sign-off command's 1,926 port registers and the project's 1,896 was not
traced. The vias of the grid at the IR hot spot were not listed.
