.. ============================================================================
.. 14-whole-make-signoff.rst  First make signoff from a clean checkout
.. ============================================================================

=====================================================
Run 14: make signoff from a clean checkout, with GDS
=====================================================

1 What was run
==============

Run 14 is the first run of `make signoff` as one command on a fresh clone
of the repository, at commit c2108aa, with an empty build folder. It
synthesized the frozen RTL, placed and routed the design, wrote the final
database, netlist, SPEF and GDS, and then ran `signoff run
signoff/lme_slice.toml --record -j 6` beside the project's checks on the
final views. The flow ran on 8 threads. The flow of c2108aa is that of run
13, so run 14 repeats run 13 exactly up to its hold stage and then
completes it. The ECO stage was not part of the make chain at c2108aa.

The stages took the times in the following table.

==================  ==========  ========================================
Stage               Time        Result
==================  ==========  ========================================
synthesis           1 min 44 s  10,824 um2, 337 clock gates
floorplan, grid     2 min 51 s  core 355.968 x 222.480 um
global placement    5 min 44 s  16 chains of 825 to 826 flops
legal placement     4 min 30 s  setup +10.8 ps on placement estimates
clock tree          30 min 48 s setup -76.9 ps, TNS -4.11 ns
hold stage          3 min 29 s  setup -39.6 ps, hold +4.9 ps at FF
global route        1 h 24 min  33 tracks of overflow, setup -148.2 ps
detailed route      1 h 25 min  no violation after 9 passes
final views         11 min 33 s extracted setup -231.4 ps in func
sign-off            1 h 2 min   SIGNOFF FAIL, 22 checks pass
==================  ==========  ========================================

2 Global and detailed route
===========================

The first global route left 35 tracks of overflow at -277.7 ps and TNS
-124.8 ns, as in run 13. repair_design fixed 414 slew and 2 capacitance
misses with 663 buffers. repair_timing began at -225.6 ps on 972 endpoints
and ran to its cap of moves without clearing them (RSZ-0062), and hold
repair finished at +5.0 ps at FF with 3 buffers. The second route gave the
following.

.. code-block:: text

   M2             1345796        570521           42.39%             1 /  0 /  4
   M3             1765220        687462           38.94%             1 /  0 /  1
   M4             1354987        487917           36.01%             1 /  0 / 11
   M6             1319123        469273           35.57%             4 /  0 / 17
   Total          8793902       2690405           30.59%             7 /  0 / 33
   6_grt: tns max -17030.7, wns max -148.2, worst slack max -148.2

The detailed route ended with no violation after nine passes in 1 h 23 min
of routing, at a peak of 41.0 GB.

.. code-block:: text

   violations by pass  49815  10630  8535  233  11  3  1  1  0

The following table compares the routed results of runs 12 and 14.

==============================  ==============  ==============
Figure                          Run 12          Run 14
==============================  ==============  ==============
Second global route overflow    190 tracks      33 tracks
Setup at global route           -125.0 ps       -148.2 ps
TNS at global route             -23.8 ns        -17.0 ns
Detailed route passes           8               9
Extracted setup WNS (func)      -128.5 ps       -231.4 ps
Extracted setup TNS (func)      -28.7 ns        -22.1 ns
Extracted setup WNS (mbist)     -128.5 ps       -165.8 ps
Extracted hold WNS (FF, func)   -41.8 ps        -47.4 ps
Extracted hold WNS (FF, shift)  --              -4.1 ps
==============================  ==============  ==============

The extracted figures are the flow's own (7_final reports, one session for
each mode with the SPEF read for both corners). The worst path of run 14
runs from a register on the free clock through a chain of small cells into
the write data of location macro L[2][1]. Two cells on long wires take most
of it, and the SRAM clock arrives 60 ps before the launching flop.

.. code-block:: text

   946.0 ^ ev_lookup_reg/CLK (SDFHx3_ASAP7_75t_SL)
   124.8 1756.3 ^ place11637/Y (BUFx3_ASAP7_75t_SL)
   312.7 2068.9 ^ _106193_/Y (AO21x1_ASAP7_75t_R)
   223.4 2292.4 v _106194_/Y (NAND2x1_ASAP7_75t_R)
     0.7 2293.1 v u_directory.g_way[2].g_bank[1].u_loc.u_macro/wd_in[89] (fakeram_256x128)
    68.9 2133.5 ^ sram_clkbuf_10/Y (BUFx4_ASAP7_75t_L)
         -231.4   slack (VIOLATED)

Such a path, a small cell driving a long wire that the global-route
estimate understated, is what the ECO stage is for (section 7).

3 Sign-off
==========

The whole run of `make signoff` took 4 h 44 min of wall time and peaked at
42.0 GB. The sign-off command ended as follows.

.. code-block:: text

   SIGNOFF FAIL lme_slice (not signed off): 22 passed; failed: crossings;
   open: drc, slack, clocks, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in a clone outside the project's
own folder tree, and record had no earlier figures to compare, since the
run wrote them (runs/signoff.csv is this run's). The checks that did not
pass gave the following.

==========  =================================================================
Check       Run 14
==========  =================================================================
crossings   ahb_hresp_reg (ahb_hclk) now ends chain 8 into scan_out[8] (clk),
            and the scan-out entry named u_ahb_if registers that end no chain;
            with the entry corrected, `--only crossings` passes 8 of 8
drc         272 markers of M4.S.2, all inside the SRAM abstracts
            (scripts/check_macro_spacing.py), 121,805 stock markers
slack       setup -231.4 ps at SS in func (848 endpoints, 29.6 ns), -165.8 ps
            in mbist; hold -51.5 ps at SS, -47.4 ps at FF (118 endpoints),
            on scan hops in the lookup unit
clocks      port-register skew 223.7 ps at SS (1,146 of 1,926 over, latest
            a location collar compare register at 1,046 ps against a mean of
            822 ps); clock slew 165.2 ps at TT (257 of 13,211 pins)
electrical  988 slew misses at SS (worst _149523_/C2 640 ps against 320 ps),
            one capacitance miss (_114814_/Y 24.1 fF against 23.0 fF)
==========  =================================================================

IR drop was 2.70% on VSS and 2.40% on VDD, and routing and LVS passed with
no open, short or missing shape. The run used 102,100 standard cells
(4,323 SLVT) and 236,109 tap, fill and decap cells.

4 Project checks
================

The project's checks ran on the final netlist, database and SPEF beside the
sign-off command, and every one passed.

.. code-block:: text

   CHECK slvt PASS 4.2% 32%
   CHECK gating PASS 99.3% 90%
   CHECK xprop PASS 0 0
   CHECK scan PASS 0.1% 5%
   full_load: standard cells 10.863 mW, macros 50.272 mW not counted
   idle: standard cells 0.863 mW, macros 2.836 mW not counted
   CHECK idle-power PASS 7.9% 15%
   CHECK utilization PASS 56.0% 53%

The macro spacing check is newer than commit c2108aa, so make did not run
it. It was run by hand on the run's DRC markers and final DEF.

.. code-block:: text

   M4.S.2 markers: 272, inside an SRAM abstract: 272 on 10 macros, elsewhere: 0
   CHECK macro-spacing PASS 0 0

5 Compared with run 12
======================

The following table gives the sign-off figures of runs 12 and 14.

==============================  ==============  ==============
Figure                          Run 12          Run 14
==============================  ==============  ==============
Setup WNS at SS (func)          -128.5 ps       -231.4 ps
Setup endpoints missed (func)   995             848
Hold WNS at FF                  -41.8 ps        -47.4 ps
Port-register skew at SS        150.6 ps        223.7 ps
Clock slew at TT                251.7 ps        165.2 ps
Slew misses at SS               936             988
Idle power share                16.2%           7.9%
Flops behind clock gates        95.0%           99.3%
IR drop VSS, VDD                2.69%, 2.25%    2.70%, 2.40%
==============================  ==============  ==============

The gating change of run 13 holds on the final views, and idle power now
passes. Timing and port skew are worse than run 12's, with a tree that
run 13's synthesis changed (337 gates against 300). The port-register
balancing of section 6 and the ECO stage of section 7 are aimed at these.

6 Tree stage: port registers
============================

The port registers (those that a host_, near_, far_ or bist_ port reaches
through logic alone) must stand within 62.5 ps of the mean clock arrival.
Run 12's whole sign-off run found 549 of 1,976 beyond it. On run 12's
routed database with its extracted parasitics, the clock of the S0 request
register is built from a chain of 15 BUFx4 delay buffers that the tree
builder put ahead of the S0 fine gate at the west edge, and the gate's own
tree of three levels then brings it 150 ps after the mean:

.. code-block:: text

   29.9 1523.9 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
   33.0 1556.9 ^ delaybuf_136_clk/Y (BUFx4_ASAP7_75t_L)
   ...  (delaybuf_137_clk to delaybuf_148_clk, about 25.5 ps each)
   47.1 1906.5 ^ delaybuf_149_clk/Y (BUFx4_ASAP7_75t_L)
   53.4 1959.9 ^ delaybuf_135_clk/Y (BUFx4_ASAP7_75t_L)
   30.1 1989.9 ^ _152543_/GCLK (ICGx1_ASAP7_75t_R)
   37.0 2027.0 ^ clkbuf_0__079679_/Y (BUFx4_ASAP7_75t_L)
   37.5 2064.5 ^ clkbuf_2_0_0__079679_/Y (BUFx12_ASAP7_75t_L)
   47.3 2111.8 ^ clkbuf_3_1__f__079679_/Y (BUFx4_ASAP7_75t_L)
   11.0 2122.8 ^ u_lookup.s0_addr_q[13]_reg/CLK (SDFHx1_ASAP7_75t_L)

Other groups are early by up to 130 ps, so moving the mean cannot help.
The tree stage now takes delay buffers out above late groups, as far as the
earliest port register below each buffer allows, and gives each early group
on a leaf net a chain of BUFx4 (doc/spec.rst, section 7.5). A trial of the
stage on run 13's placement, the same database that run 14 placed, gave the
following on placement estimates.

===================================  ==============  ==============
Figure                               Run 13 (14)     Trial
===================================  ==============  ==============
Port registers from the mean         -100 / +188 ps  -49 / +65 ps
Port registers beyond 62.5 ps        1,095 of 1,896  21 of 1,896
Delay buffers taken out              --              14
Buffers ahead of early groups        --              537
Tree stage setup WNS                 -76.9 ps        -36.6 ps
Tree stage setup TNS                 -4.11 ns        -0.53 ns
Hold stage setup WNS, TNS (func)     -39.6, -0.860   -11.3, -0.036
Hold stage hold WNS (FF, func)       +4.9 ps         +2.5 ps
Hold stage hold WNS (FF, shift)      +8.5 ps         +7.4 ps
===================================  ==============  ==============

The change is committed after run 14 started, so run 14 does not have it.

A second trial also gave the far sinks of every clock net over 60 ps of
slew a buffer of their own in the tree stage, before the port registers
were balanced. It cut the clock pins over 60 ps at SS from 759 to 99, but
its 306 buffers moved the mean arrival from 822 to 864 ps, left 172 port
registers beyond the limit and ended the tree stage at -67.9 ps and
-1.25 ns. That step is therefore left to the ECO stage on extracted
parasitics.

7 ECO stage trial on run 12
===========================

The ECO stage was run on run 12's routed database alone (the make chain
does not include it yet). Its first attempts stopped on three faults of the
tool's incremental mode, each fixed in flow/6_eco.tcl.

=============================================  ====================================================
Fault                                          Fix
=============================================  ====================================================
repaired nets fell back to wire load models    placement estimates set before the SPEF is read
(EST-0027)
first edit stopped with EST-0104               estimates made after global_route -start_incremental
buffer removal stopped with GRT-0703           repair_timing -skip_buffer_removal, no delay buffer
                                               taken out of the tree in this stage
=============================================  ====================================================

The last attempt gave the following before its detailed route.

.. code-block:: text

   6_route_extracted: tns max -28682.3, wns max -128.5, worst slack max -128.5
   Clock leaf nets over 60.0 ps: 242, buffers added for far sinks: 400
   [INFO RSZ-0034] Found 355 slew violations.
   [INFO RSZ-0038] Inserted 263 buffers in 351 nets.
       0* | ... | -104.419 |  -9211.5 |  -6098.5 |  302 | _152268_/ENA
   final | ... |    5.206 |  -3304.0 |      0.0 |    0 | _152383_/ENA
   ECO: 3811 cells new, resized or moved, 3832 nets to route again

The setup figure is on extracted parasitics for the unchanged nets and
placement estimates for the changed ones. Its detailed route ran beside run
14's global-route stage, passed 26 GB in the first four minutes of its
first pass, and was stopped by a memory watchdog before run 14 could be
harmed. The ECO stage therefore has no routed result yet, and it must run
alone.

8 Not checked
=============

The ECO stage has no routed result, and neither the tree-stage change nor
the ECO stage has been through a detailed route or a sign-off run. The
trials of section 6 give placement estimates only. The hand-off views
(`make handoff`) were not built from run 14. The lock check was not
applicable in the clone that the run used, and CI compares the lock on
every landing.
