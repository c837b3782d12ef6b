.. ============================================================================
.. 24-eco-spef-first.rst  ECO stage timed from sign-off's reference pin
.. ============================================================================

=====================================================
Run 24: ECO stage timed from sign-off's reference pin
=====================================================


1 What was run
==============

Run 24 is `make signoff` on commit 9903a88, with openroad on 8 threads and
an empty HOME, in a clone whose build folder is a copy of run 23's. Every
stage up to the extraction of the routed database has the same inputs as
in run 23, so make kept them, and the ECO stage, the ECO route, the final
views and the sign-off stage ran again. The ECO stage ran with the clone
at a side-branch commit whose 6_eco.tcl is the same file as in 9903a88,
and the clone was moved to 9903a88 during the final-views stage, before
the sign-off stage began.

Run 23's sign-off failed setup by 123.4 ps, where the flow's view of the
same final database read -97.1 ps. The worst paths start at near_axi and
far_axi inputs. The port budgets count from the clock pin nearest the mean
arrival, which the SDC picks when it is read. The ECO stage read the SDC
before the SPEF, so its pick was made on ideal wires and landed on a pin
whose extracted arrival is earlier than sign-off's. Input data therefore
looked earlier to the ECO than to sign-off, so its hold repair put HB4
cells of about 200 ps on input nets, and its setup view of those paths
was better than sign-off's. On near_axi_awready one such cell fed the
enable of a fine clock gate, and far_axi_rdata[128] passed two of them
(410 ps) on its way into the far port's read-data registers.

.. code-block:: text

   far_axi_rdata[128] (in)                 1358.3
   hold30448/Y (HB4xp67_ASAP7_75t_R)       1582.7   (ECO)
   hold22707/Y (HB4xp67_ASAP7_75t_R)       1788.1
   input19804/Y (BUFx4_ASAP7_75t_L)        1835.5
   u_scheduler.u_axi_far.g_r_double.r_entry[392]_reg/D   -106.4 slack

The ECO stage now reads the SPEF first, then the SDC. The hold cells
between the host, near and far inputs and their first gate (759 on run
23's routed database) become SLVT buffers in place, and the ECO's hold
repair adds back what the extracted view needs, on the loads that miss
hold. A swap keeps every net and its wires.

Two trials of the stage also balanced the port registers after the route
with the procedure that the clock-tree stage uses, which removes delay
buffers above late groups. Both stopped in the incremental global route
with GRT-0703 after the third removal, the second one with the wires of
the buffer's nets destroyed first, so that part was dropped and the
stage runs without it.

.. code-block:: text

   [INFO RSZ-0026] Removed 3 buffers.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.


2 Stages
========

The stages took the following times.

==================  ===========  =============================================
Stage               Time         Result
==================  ===========  =============================================
extracted view      (in ECO)     setup -190.1 ps, TNS -8.11 ns, hold -32.4 ps
                                 in sign-off's order (run 23's stage read
                                 -63.2 ps of hold in the other order)
ECO repair          35 min       759 input hold cells made buffers (setup
                                 -196.8 ps, hold -72.5 ps), flavour swaps to
                                 -95.6 ps, 177 of 661 slew drivers to SLVT,
                                 720 hold buffers; estimate setup -95.6 ps,
                                 TNS -0.46 ns, hold +3.8 ps
ECO route           1 h 11 min   first attempt clean after nine passes
                                 (26,076 violations after the first), peak
                                 41.2 GB
final views         16 min       flow view setup -97.4 ps, TNS -0.60 ns
==================  ===========  =============================================

The ECO changed, added or moved 3,173 cells, swapped the flavour of 599
and sent 3,291 nets to the router again (run 23: 2,211, 602 and 2,179).


3 Timing on the final views
===========================

Read in sign-off's order on the ECO-routed database and SPEF, the worst
setup path is the enable of the in-flight unit's clock gate, which sits
near the clock root. Its clock arrives at 255.8 ps at SS, 481 ps ahead
of the launching register u_lookup.r2_host_q, and the enable path takes
811 ps from that register's clock pin, so 25 ps of uncertainty and the
gate's own setup time leave it 97.4 ps short. No input path is worse than
-53.4 ps.

.. code-block:: text

   u_cg_inflight.u_icg/ENA (ICGx4_ASAP7_75t_SL) 1450.2 1547.6  -97.4 (VIOLATED)
   _152458_/ENA (ICGx1_ASAP7_75t_R)     1648.3 1721.1  -72.8 (VIOLATED)
   _152618_/ENA (ICGx1_ASAP7_75t_R)     1516.7 1570.1  -53.4 (VIOLATED)

The worst hold path at FF is that of run 23, into s4_addr[61], whose
clock comes through a far-sink buffer. The rest are scan hops into
directory and AXI-port registers.


4 Sign-off
==========

The sign-off stage took 1 h 4 min. The command printed:

.. code-block:: text

   SIGNOFF FAIL lme_slice (not signed off): 23 passed; failed: routing; open: drc, slack, clocks, electrical

The following table sets the sign-off figures of runs 23 and 24 side by
side.

===================================  ============================  ============================
Figure                               Run 23                        Run 24
===================================  ============================  ============================
setup, SS, func                      -123.4 ps, 138 endpoints,     -97.4 ps, 33 endpoints,
                                     4.18 ns                       0.71 ns
hold, SS / TT / FF                   -11.9 / -23.1 / -36.2 ps      -10.6 / -22.3 / -35.4 ps
hold endpoints, SS / TT / FF         9 / 10 / 23                   11 / 12 / 31
port-register skew, SS / TT / FF     130.4 / 88.9 / 67.9 ps        129.2 / 87.4 / 66.3 ps
clock-pin slew, TT                   104.2 ps, 26 pins             104.0 ps, 25 pins
data slew misses, SS / TT / FF       285 / 158 / 151               302 / 153 / 156
routing                              pass                          1 M4 spacing marker
M4.S.2 markers, all in SRAMs         286                           286
lookup pipeline setup                -23.8 ps, 4 endpoints         -25.6 ps, 4 endpoints
cell area                            14,466.0 um2                  14,486.8 um2
SLVT share                           5.2%                          5.9%
idle power share                     9.2%                          9.4%
===================================  ============================  ============================

Setup improved by 26 ps and its total by 3.5 ns, as the traced input
paths predicted. Hold, port-register skew and clock slew stayed where
run 23 left them, since the ECO changes no tree buffer and repairs hold
on placement estimates as before. The routing check fails on one marker
that the ECO route's last pass did not report.

.. code-block:: text

   fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and clknet_far30082 at 132.200 103.662 um
   fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and clknet_far30082 at 132.200 103.662 um

clknet_far30082 is the net of a far-sink clock buffer that the ECO added,
and its wire was routed new in the ECO route. The marker stands in
`signoff/pending` until a route of that net clears it. Crossings and
goals pass on their own, now that their pending rows are gone, and the
gate-level bench, equivalence, the RTL comparison, mutants, LVS, power
and IR drop pass as in run 23.


5 What follows
==============

* Read the wires before the SDC in every stage after the clock tree, not
  only in the ECO, so that the hold stage and the global-route repair
  time the ports from sign-off's pin too.
* Take the unit gates' share of the latency-balancing delay into the
  trunk above them, so that a unit gate's clock comes later and its
  enable has more of the cycle.
* Bring the late port registers back within 62.5 ps in the clock-tree
  stage, on wire estimates that the route bears out, since the ECO cannot
  remove tree buffers on the routed database.
