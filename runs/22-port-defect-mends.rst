.. ============================================================================
.. 22-port-defect-mends.rst  First layout of the mended RTL
.. ============================================================================

=========================================
Run 22: first layout of the mended RTL
=========================================


1 What was run
==============

Run 22 is `make signoff` on commit 3128cdc, in a clean clone of it with an
empty build folder and an empty HOME, with openroad on 8 threads. The
commit holds the RTL change that mends seven defects at the ports (README,
RTL freeze) and the port-register trace that counts the main reset
synchronizer. It is the first layout of the mended RTL, so every stage ran
from synthesis. When this record was written the run was in the third pass of
its detailed route, and the following table gives its stages up to there.

==================  ===========  =============================================
Stage               Time         Result
==================  ===========  =============================================
synthesis           1 min 35 s   86,943 cells, 10,949 um2
floorplan, grid     2 min 28 s   core 355.968 x 222.480 um, as before
global placement    4 min 57 s   16 chains of 832 to 833 flops
legal placement     10 min 5 s   setup 0.0 ps
clock tree          20 min 47 s  setup -20.9 ps
hold stage          2 min 28 s   setup -10.4 ps
global route        1 h 30 min   first route setup -236.9 ps, 103 tracks of
                                 overflow; after repair setup -11.1 ps, TNS
                                 -33.6 ps
detailed route      running      54,717 violations after the first pass (31
                                 min) and 9,289 after the second (40 min),
                                 peak 41.2 GB
==================  ===========  =============================================

Run 20 built the RTL before the mends with the same scripts for every
stage up to the detailed route. The ECO stage and the port-register trace,
which came later, are read only after the route and by the clock report. The following table sets the two side by side at the stages where
both were measured.

================================  ==============  ==============
Figure                            Run 20          Run 22
================================  ==============  ==============
synthesized area                  10,824 um2      10,949 um2
setup after the clock tree        -15.8 ps        -20.9 ps
setup after the hold stage        -24.0 ps        -10.4 ps
setup after the first route       -485.3 ps       -236.9 ps
first route overflow              14 tracks       103 tracks
setup after global route          -64.8 ps        -11.1 ps
slew misses after global route    58 pins         48 pins
================================  ==============  ==============

The detailed route keeps pace with run 20's, whose first two passes left
48,834 and 9,347 violations.

The worst path after global route runs from the scheduler's page-check
register chk_page[3] through a wide AND cone into the enable of a fine
clock gate of the scheduler, 11.1 ps short. Run 20's worst path at the same
stage ended in the lookup (r2_victim_nonzero).

.. code-block:: text

   103.7 1475.9 v _125056_/Y (AND2x4_ASAP7_75t_SL)
   ...
    23.1 1818.7 v _143653_/Y (OR2x2_ASAP7_75t_SL)
     0.1 1818.8 v _151583_/ENA (ICGx1_ASAP7_75t_SL)
        -11.1   slack (VIOLATED)

2 A second slew repair at global route
======================================

The slew misses that sign-off reports on the final views are already
present after global route: in run 20, the pin _107140_/A1 read 579.9 ps
there, on a net from the flop pw_data[111] (SDFHx2) to seven loads over
82 x 20 um, and 524 ps at sign-off. The stage repairs slew once, after the
first route, and then repairs setup, which removes buffers, and routes
again. A trial on the RTL of commit cf7cf83 added a second repair_design
after the last incremental route, followed by another incremental route.

.. code-block:: text

   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 7 nets.
   6_grt: tns max -1641.9, wns max -211.0, worst slack max -211.0

The repair saw 7 nets over the limit where the report listed 58 pins, and
44 pins were left over it afterwards. Its buffers put the collar select of
the location array (bist_sel_q) 211 ps short of the macro inputs in the
flow's constraints, against 64.8 ps without it. The trial
was not taken into the flow. Why repair_design counts fewer nets than the
slew report is not known yet.

3 Bench on the mended RTL
=========================

`make bench` on commit f4a5439 and `make mutants` on commit dee054a give
the following. The bench figures equal those of the RTL before the mends.

=================================  ==========================================
Figure                             Result
=================================  ==========================================
bench                              12 of 12 runs pass
lookup interval                    2.000 cycles
lookup latency                     4 cycles
move interval, in flight           9.983 cycles, 6.387 (3.99 scaled to 16)
coverage                           99.89% of lines, 99.75% of branches
mutants                            30 of 30, 20 of 20 control
=================================  ==========================================

The bench of commit 5d1e18d, run against the RTL of commit cf7cf83, fails
each new check, as these lines from its errors, hazards and resets runs
show. Every run passes on the mended RTL.

.. code-block:: text

   BENCH FAIL cycle 60414: requests to line 5 of a page in the same set, 1 cycles after an eviction write error: first accepted 1 cycles after the response, 1 of 4 answered with error, 3 sent far
   BENCH FAIL cycle 59404: refused request 2 cycles after a far write response, 6 requests parked: accepted 2 cycles after it, answered error=0 tier=1, redirected 1
   BENCH FAIL cycle 58372: read of a retried eviction line after the clear: answered error=1 tier=1, expected a far redirect
   BENCH FAIL cycle 22313: promotion under a stream of reads to its page: first far read 812 cycles after the trigger, at most 200 expected
   BENCH FAIL cycle 62918: near B ahead of a promotion's near AW, -1 cycles from the address, OKAY (arrived -1): ERR_STATUS 00000000, expected 00000005
   BENCH FAIL cycle 11410: IDLE with ahb_hsel in the first cycle after a fabric reset released 0.6 ns after the edge: ahb_hreadyout low or ahb_hresp high after hclk edge 1 of the reset (6 in reset)
   BENCH FAIL cycle 19816: register read across a main reset: 16 of 80 ended OKAY with a value the register never held, first with rst_n 11 cycles after the address phase, held 5, read 00000000

On commit f4a5439 two control mutants survived, both in code of the mends:
the page compare of the wait-buffer term of the page check (lme_inflight,
drawn on entry 15 alone) and the term that drops a stale error release
after a log clear (lme_scheduler). Commit dee054a adds a check for each to
test=hazards and test=errors, and both are caught there.

4 Not run
=========

The end of the detailed route, the ECO stage, the final views, the
sign-off command and the project's checks on the final views of the
mended RTL had not run when this record was written. Crossings, equivalence and the gate-level bench on its
netlists are therefore not yet known, and every sign-off figure in the
README is still run 21's, of the RTL before the mends.
A second mutant draw (--seed 2) on the mended RTL was started and stopped
before its mutants ran, to keep memory for the detailed route.

5 What follows
==============

Run 22 is to be finished from its global-route database: the detailed
route, the ECO stage with the port-register trace that now keeps the main
reset synchronizer off far-sink buffers, the final views and the sign-off
command, after which the README and the pending rows take its figures.
The fine-gate enable behind chk_page and the slew misses that global route
already shows are the first paths to read on its routed database.
