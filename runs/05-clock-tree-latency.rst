.. ============================================================================
.. 05-clock-tree-latency.rst  Clock tree latency against the gate enables
.. ============================================================================

==============================================
Run 05: clock tree latency and gate enables
==============================================

1 Result
========

Run 05 was the first to build the clock tree on this design, from the placed
database of run 04's flow (func setup WNS +16.2 ps at placement). It was
stopped during hold repair, because setup repair after the tree had ended at
-443 ps and routing would have started on that result. A second tree on the
same database, without repair and with the constraint fix below, was kept as
build/flow_diag/5_cts_probe.odb for the figures in this record.

.. code-block:: text

   0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -643.219 | -40015.6 | -394770.9 | 2884 | _152327_/SE
   final |  4 | 225 | 31 | 7 | 0 | +0.0% | -443.017 | -30874.8 | -249021.3 | 2856 | _152327_/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 12570 endpoints with hold violations.

2 Causes
========

The worst endpoint was the SE pin of a clock gate in the ahb_hclk domain.
scan_en is a clk input, so in the flow constraints the path to that pin is a
crossing, and the crossing bound of one clk period won over the multicycle
that the test pins have there, with the reference pin's clock latency counted
into the input delay. The flow constraints now bound test-pin paths into
ahb_hclk by the shift period (10 ns). The sign-off modes are unchanged.

The remaining violations come from the depth of the tree. Every unit clock
gate (lookup, directory, in-flight, scheduler, BIST) feeds the clock gates
that synthesis inferred, so most flops sit behind two gates, and their
latency reached about 850 ps. The tree builder delayed the ungated register
branch by a chain of 23 BUFx12 (about 600 ps) to match. The unit gates'
clock pins stay near the root (184 ps), so every path into their enables
loses about 670 ps. The worst of these starts at the main reset
synchronizer and runs through the synchronous reset tree into the enables.

.. code-block:: text

   Clock clk
     865.4 source latency ev_lookup_reg/CLK ^
    -184.0 target latency u_cg_scheduler.u_icg/CLK ^
   --------------
     706.4 setup skew
   clk period_min = 1644.79 fmax = 607.98

The following table gives the figures before and after the tree, at the SS
corner with placement parasitics.

=====================================  ==================  ==================
Figure                                 Placed (run 04)     Tree, no repair
=====================================  ==================  ==================
Setup WNS, flow constraints (ps)       +16.2               -394.8
Setup TNS, flow constraints (ns)       0                   -332.9
Violating setup endpoints              0                   2,743
Hold WNS at FF (ps)                    +5.1 (ideal)        -203.7
Latency of clk at the flops (ps)       --                  about 850
=====================================  ==================  ==================

3 Next
======

Two changes are needed before the tree can close. The unit gates' enables
must come from registers with a short path (the reset term from its own
register, not from the end of the reset tree), which was asked of the RTL
owner. The flow must keep the gates close to their flops, so that a gate's
clock pin sits near the latency of the flops that launch its enable, for
example by cloning each gate for groups of nearby flops before the tree.

4 Not checked
=============

Hold was not repaired, routing was not run, and the line-buffer macros,
whose clock pins were hung on an early branch, were not examined further.
