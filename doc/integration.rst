.. ============================================================================
.. integration.rst  Notes for placing lme_slice in the chip
.. ============================================================================

===========================
lme_slice integration notes
===========================

The lme_slice block is a hard macro with one main clock, one fabric clock and
22 SRAMs inside. Eight instances make the migration engine of the expander,
one for each value of address bits [14:12]. Ports, registers and transaction
rules are given in the lme_slice interface document, and the design in the
lme_slice specification.


1 Clocks
========

The clocks at the boundary are given in the following table.

==========  ==========  ===============  =================================================
Clock       Frequency   Pin              Notes
==========  ==========  ===============  =================================================
clk         800 MHz     south, middle    all ports except AHB-Lite are timed on it
ahb_hclk    200 MHz     south            fabric clock of the AHB-Lite port, asynchronous
clk, shift  100 MHz     south, middle    scan shift, same tester source as ahb_hclk
==========  ==========  ===============  =================================================

The AHB-Lite port gets its own clock at the boundary, and no divided or
derived clock crosses into the block. The Liberty model carries the block's
clock insertion delay, and the chip clock tree must be balanced to it.
In the shift mode clk and ahb_hclk must come from one source, because chains
pass between the domains through lockup latches.


2 Resets and sequencing
=======================

rst_n resets the main domain and ahb_hresetn the AHB-Lite interface. Both are
active low, may be asserted at any time, and must be held for at least four
cycles of their clock with the clock running.

rst_n must be asserted together with the resets of the host-side owner of the
request ports, both tier controllers and both AXI subordinates, because a
reset of the slice alone cuts AXI bursts short. The partners may leave reset in
any order, and the slice sends nothing until software enables it. ahb_hresetn
may be asserted alone at any time. It leaves the configuration, the traffic and
a running BIST untouched.

A main reset and a BIST run both clear the directory. The slice has no flush,
and lines whose newest copy is in the near tier are lost. BIST is therefore
run at power-on or when the memory contents may be discarded.


3 Configuration
===============

After a main reset the block is brought up in the order of the following
table.

====  ==========================  ================================================================
Step  Access                      Purpose
====  ==========================  ================================================================
1     read STATUS until bit 1     the init sweep of the directory has finished
      is 0
2     BIST_CTRL, BIST_STATUS      optional memory test, then wait for BIST_STATUS.done
3     SLICE                       slice number of this instance, address bits [14:12]
4     NEAR_BASE_HI, NEAR_BASE_LO  base of the 512 KB near-tier window, aligned to 512 KB
5     THRESHOLD                   accessed lines that trigger a promotion (reset value 8)
6     CTRL = 1                    opens the host request port
====  ==========================  ================================================================

SLICE and NEAR_BASE must be written only while CTRL.enable is 0 and the
directory holds no near-tier line, that is after a main reset or a BIST run.
THRESHOLD may be changed at any time. To stop the block, clear CTRL.enable and
wait for STATUS.idle. Errors are read from ERR_STATUS and ERR_ADDR, and an
eviction that met an error waits until software clears ERR_STATUS.


4 Tier controllers
==================

The near-tier and far-tier controllers must meet the ordering rule of the
lme_slice interface, section 6. The slice holds back a migration's AXI
transfers while a request to the same page is still inside it, but it cannot
see a request that a controller has accepted and not yet carried out. Without
the rule, a promotion could copy a line before an older host write reaches it.

Each controller serves two ports of the slice, the request port and an AXI4
subordinate port with 5-bit IDs and two-beat bursts. Its near-tier window of
512 KB per slice is set by NEAR_BASE, and the windows of the eight slices must
not overlap.


5 Scan and BIST
===============

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], stitched
by location and balanced within 5%. In the shift mode scan_en and test_mode are
1. scan_en opens all clock gates and selects the scan path, and test_mode
passes rst_n and ahb_hresetn straight through the reset synchronizers to give
the tester control of both resets. In functional use scan_en and test_mode are tied
to 0.

Memory BIST is started and read over AHB-Lite, as the lme_slice interface
gives in sections 3 and 8. bist_done and bist_fail follow the BIST status and
can be wired to a chip test controller. A run takes 2,820 clk cycles.


6 Power
=======

VDD and VSS are pins on the M9 mesh, and the chip grid connects to them from
above. M8 and M9 inside the block carry power only, and signals stay on M1 to
M7. The macro loads used for the IR analysis are listed in the lme_slice
specification, section 8.5. The largest load is the 32 mW of the directory
macros in the west 224 um of the core. The chip feeds over that part should
be at least as dense as elsewhere.

The block's static drop of at most 3% per rail is measured with an ideal
supply at its M9 pins. The drops of the chip grid and the block add, and the
chip must keep its drop to those pins within the share that its budget
gives to the chip level.


7 Hand-off views
================

The Makefile builds the views in the following table from the routed database
with the target handoff, under build/handoff/.

=========  ===========================  =========================================================
View       File                         Content
=========  ===========================  =========================================================
GDS        lme_slice.gds                layout with the kit's standard-cell GDS merged
LEF        lme_slice.lef                abstract with pin shapes, obstructions and M9 supply pins
Liberty    lme_slice_ss.lib,            timing model at the slow corner (setup) and the fast
           lme_slice_ff.lib             corner (hold)
netlist    lme_slice.v                  final netlist with scan chains and clock tree
SPEF       lme_slice.spef               parasitics extracted from the routed database
SDC        func.sdc, mbist.sdc,         constraints of the three modes, as used for sign-off
           shift.sdc
=========  ===========================  =========================================================

The kit's fakeram macros have no layout, and the GDS holds them as references
only. Their timing views are typical-only, and the SRAM timing in the Liberty
models is derated by 10% and is an estimate. The pin coordinates in the LEF
are the reference for the pin order of the lme_slice interface, section 2.
