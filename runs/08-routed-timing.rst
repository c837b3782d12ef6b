.. ============================================================================
.. 08-routed-timing.rst  Second pass towards GDS and timing at global route
.. ============================================================================

==================================================
Run 08: second pass and timing at global route
==================================================

1 Result
========

Run 08 rebuilt the frozen RTL (commit ed78b81) from an empty build folder
on a new machine, with two changes to the flow. The hold stage now names the
fabric clock's delay nets fabric_clkdelay_net_N, and fill is placed after
detailed routing. Synthesis, placement, both clock trees, the hold stage and
global routing repeated run 07 to the last figure (setup -76.9 ps after the
hold stage, 65 tracks of overflow). Detailed routing finished three of its
passes and was stopped in the fourth, so the final views and the whole
sign-off run are again not part of this record. The logic checks of the
sign-off command were run on the netlist of the global-routed database, and
the design was timed on global-route parasitics for the first time.

2 Names in the final netlist
============================

A trial of the finish stage on the global-routed database wrote a netlist
that the gate-level simulation of the sign-off command could not read.

.. code-block:: text

   ERROR: Cannot add cell `\fabric_clkdelay_0' because a signal with the same name was already created.

The delay chain at the root of ahb_hclk gave each buffer and its output net
the same name, which a database allows and Verilog does not. The 28 nets of
the chain are now named apart from their buffers in the hold stage.

3 Logic checks before routing ends
==================================

With the sign-off configuration pointed at 6_grt.odb, the logic checks ran as
follows (signoff run with --only, 4 cores).

==========  ======  =====================================================
Check       Result  Figures
==========  ======  =====================================================
equiv       pass    6 of 6 items, 329 s, compared with scan_en and
                    test_mode at 0
rtl         pass    6 of 6 items, 1,440 s
gatesim     pass    24 of 24 items, 882 s (12 bench runs, seeds 1 to 3
                    and all ones)
structure   fail    154 constant outputs and one unread input not listed
crossings   fail    83 crossings in func and mbist with no entry
==========  ======  =====================================================

The constant outputs are the fixed AXI fields (burst, length, size and
strobes), the six low address bits of both AXI ports and of near_req_addr,
and the two upper ID bits, since an ID is a context number below 8. The
unread input is ahb_htrans[0], which a subordinate that treats BUSY as IDLE
never needs. The crossings are the register handshake (two synchronizers
each way, the data they qualify) and the scan outputs, which chain ends in
the fabric domain drive and which are read only in shift mode. The
configuration now lists them, and both checks pass on the same netlist.

4 Detailed routing
==================

Fill no longer enters the router's database. The first pass took longer
than in run 07 and peaked 2.8 GB lower, so fill was not the cause of the
router's size. The table gives the passes that ended.

=====================  ==============  ==============  ==============
Pass                   Violations      Time            Peak memory
=====================  ==============  ==============  ==============
Run 07, first          80,646          62 min          39.5 GB
Run 08, first          80,924          67 min          36.7 GB
Run 08, second         33,907          78 min          38.1 GB
Run 08, third          32,167          56 min          38.1 GB
=====================  ==============  ==============  ==============

The third pass removed only 1,740 violations. End-of-line keep-outs and
shorts on M2 to M4 make up most of what is left.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32167.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2785    219   1715     33   1789     38    260      3    155      4      7
   eolKeepOut           0   6510      0   3060      0   4413      0    852      0    216      0     12

At about an hour a pass on 8 threads, with the memory leaving no room for
more threads, and with the count barely falling in the third pass, the
router cannot finish after a rebuild within one working session. The power grid is
one candidate cause that has not been tested: straps on M5 at a pitch of
5.4 um, each joined to the M2 rail of every row by a via stack, put tens of
thousands of V2 to V4 stacks among the cell pins.

5 Timing at global route
========================

The design had been repaired only on placement parasitics. Timed on the
global routes of 6_grt.odb (flow constraints, every mode at once), it showed
far larger misses than the hold stage.

.. code-block:: text

   before repair: setup -227.17139371587746 tns -42336.65879246766 hold -82.00190559374597

Slack is in ps. The following table gives the largest groups among the 400
worst setup endpoints in func mode.

=====  ========  =======================================================
Count  Worst     Endpoints
       (ps)
=====  ========  =======================================================
116    -227.2    write data of the location macros (u_loc wd_in)
36     -178.3    enables of fine clock gates (ICG ENA)
99     -172.9    write data of the line buffers
17     -160.8    far_held_data registers
22     -147.8    far_req_addr registers
22     -147.7    near_held_data registers
21     -139.1    near_head registers
=====  ========  =======================================================

The worst paths end in a small cell that drives a long wire, for example
an AO21x1 into 24.3 fF with a slew of 387 ps before a macro's write data, or
a NAND2x1 into 34.7 fF with 569 ps before a gate enable, and the worst slew
in the design was 754 ps against the limit of 320. The platform's average
wire resistance and capacitance, which every repair before routing used,
understate these nets. Hold at FF fell to -82.0 ps for the same reason,
through the clock wires.

6 Repair at global route
========================

A trial repaired 6_grt.odb on its own global-route parasitics (repair_design,
then repair_timing -setup with a margin of 10 ps, 5 threads), legalized it,
and routed it globally again from scratch. It gave the figures below under
the flow constraints.

======================  =========  =========  =========  ========
Step                    Setup WNS  Setup TNS  Hold WNS   Overflow
                        (ps)       (ns)       (ps)       (tracks)
======================  =========  =========  =========  ========
Before repair           -227.2     -42.3      -82.0      65
After repair_design     -160.7     -33.4      --         --
After repair_timing     -26.3      -0.03      -113.8     --
After the second route  -75.7      -2.68      -73.1      10
======================  =========  =========  =========  ========

repair_design mended 252 slew and 3 capacitance misses with 385 buffers and
93 resized cells. repair_timing resized 431 cells (330 of them to another
threshold flavour) and removed 47 buffers, and left two endpoints failing,
both fine-gate enables. The whole trial took under an hour.

.. code-block:: text

       final |      47 |     431 |        9 |      1 |    10 |    -0.0% |  -26.262 |    -3359.3 |      -26.6 |      2 | _152508_/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.

The repair estimated the nets that it changed from the platform's averages,
so the second route found 49 ps more on the worst path. Hold was not
repaired in the trial. The repair belongs in the global-route stage, with a
second round after the new route and a hold repair with the delay cells of
the hold stage, ahead of the next detailed route. The fine-gate enables stay
the worst paths. On the worst of them the gate takes the clock 178 ps before
the flop that launches its enable, and the ICG setup at SS is 130 ps.

The same repair in the new ECO stage, on the incremental global route,
stopped OpenROAD after six passes.

.. code-block:: text

   stl_vector.h:1149: ... Assertion '__n < this->size()' failed.
   Signal 6 received
    7# rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float)

7 Not checked
=============

The detailed route did not end, so extraction, the final netlist, SPEF and
GDS, the sign-off run, IR drop and the project's checks on the final views
were not reached. The ECO stage has not run to its end.
