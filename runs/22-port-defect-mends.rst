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
commit holds the RTL change that mends seven defects at the ports (table
below) and the port-register trace that counts the main reset
synchronizer. It is the first layout of the mended RTL, so every stage ran
from synthesis. The first session stopped the run in the third pass of its
detailed route. The second started make again in the same folder, after
the clone had been moved to commit 51a0b75, which changes only the bench,
the documents and this record, so make took every stage up to global
route as it stood and ran the detailed route again from its start. The
bench that the sign-off command ran is therefore that of 51a0b75.

The change (commits 74de2bb, 99b5636 and a01e6c8) mends the defects in the
following table. Each bench check fails on the RTL of commit cf7cf83 and
passes on the mended RTL.

=================================  ====================================  ==============================
Defect                             Change                                Bench check
=================================  ====================================  ==============================
error answer for another page      a commit or release affects a probe   test=errors, release with
                                   only through the page match of its    error beside requests to other
                                   own context                           pages
refused request sent far           the slice check qualifies every       test=errors, refused request
                                   probe result that can park or         beside a release
                                   redirect a request
error answer after the clear       errored lines are in flight again     test=errors, read of a retried
                                   from the ERR_STATUS clear, so         line after the clear
                                   requests park until the retried
                                   write's response
page stream held its promotion     host accepts are withheld once a      test=hazards, stream over a
                                   context's page check has been busy    promotion
                                   for 16 cycles, until it passes
early stray R or B beat taken      a burst is outstanding from its AR    test=errors, strays before the
                                   or AW handshake at the port, and an   address, on both ports
                                   earlier beat is a logged stray
ahb_hreadyout low in fabric reset  ready is high from the first          test=resets, fabric reset with
                                   ahb_hclk edge of the reset, and a     IDLE, ID and STATUS in the
                                   transfer shown from its second edge   first cycle
                                   is taken and waits for the crossing
read across main reset OKAY, 0     the crossing's read data and error    test=resets, reads of ID and
                                   have no reset and hold from the       THRESHOLD across a main reset
                                   acknowledge to the next request
=================================  ====================================  ==============================

==================  ===========  =============================================
Stage               Time         Result
==================  ===========  =============================================
synthesis           1 min 35 s   86,943 cells, 10,949 um2
floorplan, grid     2 min 28 s   core 356.400 x 222.750 um (825 rows), die
                                 360.720 x 225.450 um
global placement    4 min 57 s   16 chains of 832 to 833 flops
legal placement     10 min 5 s   setup 0.0 ps
clock tree          20 min 47 s  setup -20.9 ps
hold stage          2 min 28 s   setup -10.4 ps
global route        1 h 30 min   first route setup -236.9 ps, 103 tracks of
                                 overflow; after repair setup -11.1 ps, TNS
                                 -33.6 ps
detailed route      1 h 43 min   no violation after eight passes, peak
                                 41.1 GB
extraction          4 min        setup -96.0 ps, hold -23.6 ps (flow view)
ECO repair          24 min       estimate: setup -69.9 ps, hold -24.8 ps
ECO route           1 h 9 min    two attempts stopped with DRT-1231, the
                                 third ended with no violation after 51 min
                                 (peak 41.7 GB); setup -69.0 ps, TNS
                                 -1.40 ns, hold -14.0 ps (flow view)
final views         8 min        as the ECO route
sign-off            64 min       SIGNOFF FAIL, 21 checks pass
==================  ===========  =============================================

The second make took 4 h 46 min. The detailed route printed the same
violation counts pass by pass in both sessions (54,717 and 9,289 after the
first two passes), then 7,073, 282, 12, 9, 9 and 0.

The floorplan sized the core from this synthesis, 11,920 um2 of cells
after the scan swap, and took 825 rows where the RTL freeze fixed 824. The
earlier text of this record called the outline unchanged, which was
wrong: the die grew by 0.24%, and the sign-off goal on the die area fails
(section 5).

2 Route and ECO
===============

Run 20 built the RTL before the mends with the same scripts for every
stage up to the detailed route. The following table sets the two side by
side at the stages where both were measured.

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
setup, routed and extracted       -91.8 ps        -96.0 ps
================================  ==============  ==============

After global route the worst path ran from the scheduler's page-check
register chk_page[3] through a wide AND cone into the enable of a fine
clock gate of the scheduler, 11.1 ps short.

.. code-block:: text

   103.7 1475.9 v _125056_/Y (AND2x4_ASAP7_75t_SL)
   ...
    23.1 1818.7 v _143653_/Y (OR2x2_ASAP7_75t_SL)
     0.1 1818.8 v _151583_/ENA (ICGx1_ASAP7_75t_SL)
        -11.1   slack (VIOLATED)

On the extracted route the worst path runs from the lookup register
r2_sel_q[1] to the scheduler's walk_q[2][42], 96.0 ps short. Its launch
clock arrives at 782.2 ps and its capture clock at 624.3 ps, and placement
buffers on long nets add 83 ps and 73 ps of wire delay. A count of clock
arrivals at SS by unit on the same database shows the scheduler's 4,768
registers at a mean of 721.7 ps against 785.3 ps for the lookup's 1,424
and 798.9 ps for the in-flight unit's 2,149, so paths from the lookup
and the in-flight unit into the scheduler start 60 to 80 ps behind.

The ECO stage then buffered 40 leaf nets (60 far-sink buffers), moved 4
scan-chain ends, swapped cells to SLVT in two rounds (-96.0 to -69.9 ps on
extracted wires), swapped the drivers of 164 of 464 slew pins (115 left)
and put in 180 hold buffers for 1,990 endpoints. It changed, resized or
moved 1,931 cells and routed 1,878 nets again. The first ECO route stopped
with DRT-1231 on the write enable of line-buffer SRAM g_buf[0], and the
second on the scan enable of u_axi_far r_entry[323]. The make rule allowed
three attempts, so one more such pin would have stopped the run; it now
allows six (commit f8758f7).

.. code-block:: text

   [ERROR DRT-1231] Pin u_scheduler.u_line_buffer.g_buf\[0\].u_ram.u_macro/we_in does not have access point
   [ERROR DRT-1231] Pin u_scheduler.u_axi_far.g_r_double.r_entry\[323\]_reg/SE does not have access point
   6_eco: tns max -1395.6, wns max -69.0, worst slack max -69.0
   worst slack min -14.0

3 A second slew repair at global route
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

4 Bench on the mended RTL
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

5 Sign-off run
==============

The sign-off command ended with SIGNOFF FAIL: 21 checks pass, among them
equivalence, the gate-level bench on the final netlist, LVS, routing,
power, IR drop, macros, coverage and mutants (30 of 30, 20 of 20). Two
checks fail outside the pending list, crossings and goals, and four stay
open on their pending rows: slack, clocks, electrical and drc.

======================================  =========================  =========================
Figure                                  Run 21 (RTL before)        Run 22
======================================  =========================  =========================
setup, SS, func                         -45.8 ps, 102 endpoints,   -97.1 ps, 143 endpoints,
                                        1.76 ns                    3.27 ns
hold, SS / TT / FF                      -10.9 / -22.4 / -32.9 ps   -4.2 / -9.5 / -14.0 ps
hold endpoints, SS / TT / FF            1 / 9 / 28                 1 / 4 / 25
port-register skew, SS                  82.6 ps, 1 over            passes
clock-pin slew, TT                      184.4 ps, 9 pins           183.8 ps, 26 pins
data slew, SS / TT / FF                 367 / 275 / 285 pins       187 / 76 / 62 pins
worst data slew, SS                     524 ps                     815 ps
capacitance                             none over                  1 pin, 98.7 fF (92.2)
M4.S.2 markers                          286                        254, all inside SRAM
                                                                   abstracts
IR drop, VDD / VSS                      2.42% / 2.72%              2.26% / 2.72%
power, TT, test=workload                98.9 mW                    99.1 mW
die area                                81,130 um2                 81,324 um2 (81,130)
======================================  =========================  =========================

The worst setup path starts at the input far_axi_wready, whose budget
counts from the mean clock arrival (754.6 ps), and ends on the credit
counter aw_credit[3] of the far port, whose clock arrives 112 ps earlier.
A hold buffer on the shared part of the input path takes
139 ps of it.

.. code-block:: text

      0.6800    1.4346 v input external delay
      0.0024    1.4371 v far_axi_wready (in)
      0.1391    1.6381 v hold30596/Y (HB4xp67_ASAP7_75t_R)
      ...
      0.0001    1.9410 ^ u_scheduler.u_axi_far.aw_credit[3]_reg/D (SDFHx1_ASAP7_75t_L)
      0.0006    1.8929 ^ u_scheduler.u_axi_far.aw_credit[3]_reg/CLK (SDFHx1_ASAP7_75t_L)
     -0.0971   slack (VIOLATED)

The flow's own view of the same database put this path at -47.0 ps and
the enable of the in-flight unit's clock gate first, at -69.0 ps. That
path starts at s4_valid, crosses the die through three placement buffers
and reaches the gate, whose clock arrives at 407.9 ps, against 794.2 ps at
the launching register.

The crossings check failed three items, all from the scan stitch of this
placement. Chains 7 to 9 end on fabric flops other than those that the
scan_out entry named (run 14's), and the first stage of the register
request synchronizer (u_regs.u_sync.sync_meta_q) is the last main-clock
flop of chain 8, so it feeds the chain's lockup latch as well as the
second stage.

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: ahb_hreadyout_reg (ahb_hclk) to scan_out[8] (clk)
   fail synchroniser/u_ahb_if.xreq_reg: u_ahb_if.xreq_reg to u_regs.u_sync.sync_meta_q_reg: stage 1 of 2
        (u_regs.u_sync.sync_meta_q_reg) must feed one flip-flop of its own clock and nothing else, and feeds
        scan_lockup_8, u_regs.req_sync_reg

Commit 6645654 names run 22's chain ends in the scan_out entry. The
crossings check alone, run again with it on the same final views (`signoff
run signoff/lme_slice.toml --only crossings`), passes 7 of its 8 items,
and only the synchronizer item fails. The stitch now keeps a
synchronizer's first stage off the last place of its clock in a chain, and
the ECO's chain-end moves never pick one. A by-hand look at the flop ahead
of each lockup latch and scan output finds u_regs.u_sync.sync_meta_q ahead
of scan_lockup_8 in run 22's final database, and no synchronizer stage
there in the placed database of the CI run on commit 47aeb3b. The
crossings check of a laid-out database of the new stitch is still to
come.

The goals check failed on the die area, 81,324 um2 against the 81,130 um2
that the limits fix at RTL freeze (section 1). Commit 0de7e4c holds the
floorplan at 824 rows.

6 Project checks, clocks and hand-off
=====================================

Every project check on the final views passes but the lookup-pipeline
timing, which misses by 41.6 ps on 10 endpoints (run 21: 41.6 ps on 44).

=====================  ============================================
Check                  Run 22
=====================  ============================================
SLVT share             4.8% of cells (at most 32%)
flops behind gates     99.3% (at least 90%)
idle power             9.5% (1.178 mW idle, 12.338 mW full load)
scan                   16 chains of 832 to 833 flops, shift passes
utilization            56.4% on the final database
M4.S.2 markers         254, all inside 10 SRAM abstracts
=====================  ============================================

The clock report gives a mean arrival of 707.2 ps at SS over 13,256 clock
pins, from 635.9 to 919.2 ps, with the port registers 60.9 ps before and
60.1 ps after the mean. The hand-off views were written and read back,
with setup -93.4 ps and hold -14.0 ps in their functional constraints.

7 Not run
=========

A whole `make signoff` of the mended floorplan, stitch and crossing entry
has not run, nor has one of commit 0d20fe3, which mends a further
scheduler defect (run record 23). The second mutant draw ran on the RTL of
commit 0d20fe3, not on the RTL of this run.

8 What follows
==============

* The clock tree leaves the scheduler's registers 60 to 80 ps ahead of
  the lookup and the in-flight unit. Balancing the gated branches by unit
  after the tree is the first change for the next run.
* The unit clock gate of the in-flight unit takes its enable from the
  lookup's last stage across the die, against a clock 386 ps ahead of the
  launching register.
* Input paths from the far port reach registers whose clock is early, and
  a hold buffer sits on a shared input net.
* The ECO's first two route attempts stop with DRT-1231, which costs 17
  minutes a run.
* A second ECO round on the extraction of the first one's route, kept off
  the flow for now, would repair the hold misses on routed clocks.
