.. ============================================================================
.. 04-facing-banks.rst  Facing directory banks and split line buffers
.. ============================================================================

==============================================
Run 04: facing directory banks, split buffers
==============================================

1 Change
========

Run 04 is the first run of the whole flow to pass its global placement checks.
It was made on the RTL with the unloaded slice entries removed and with the
timing changes of the lookup, directory and output queues, and with three
flow changes that the figures of run 03 called for:

- Both banks of a way face each other across one 22.68 um channel (bank 0
  MY, bank 1 R0), and neighbouring ways stand back to back. The span of the
  directory is unchanged at 224.48 um.
- The line buffers stand back to back, the west column facing the scheduler
  and the east column the far port, each with a 32.5 um side channel.
- Timing-driven global placement makes one timing pass (at 30% overflow)
  instead of two, for the run time of the CI path.

2 Result
========

The following table compares run 03 with run 04. Timing uses placement
parasitics and ideal clocks.

=====================================  ===============  ===============
Figure                                 Run 03           Run 04
=====================================  ===============  ===============
Endpoints negative before repair       2,458            46
Setup WNS, flow constraints, SS (ps)   +12.7            +19.2
Setup WNS, func, SS (ps)               +12.7            +19.2
Hold WNS, func, FF (ps)                -0.8             +5.1
Global route overflow (tracks)         16,382 (2)       2,069 (10)
Cell area, taps included (um2)         12,723           12,570
Scan chains (flops)                    840 to 841       825 to 826
=====================================  ===============  ===============

The overflow figures are not from the same number of rip-up passes (in
parentheses), so only their places compare directly. Over the directory the
overflow is gone apart from about 150 tracks around way 2. Most of the rest,
1,906 of 2,069, lies at the top of the east buffer column and the east side
channel, where the near AXI pins over the buffers reach their registers along
the top rows.

.. code-block:: text

   [INFO RSZ-0094] Found 46 endpoints with setup violations.
       final |  0 |  24 |  3 |  0 |  1 |  +0.0% |  18.159 | ...
   M4             1355033        473289           34.93%             4 /  0 / 810
   M6             1319123        444185           33.67%             3 /  0 / 1033
   Total          8792170       2582699           29.37%            11 /  2 / 2069

3 Failures
==========

Legalization after port buffering failed (DPL-0036), because port buffers
of the north pins landed on the line buffers, which are flush with the north
edge. The stage now allows a displacement past a stacked pair.

The mbist report stopped in check_setup with 2,292 unconstrained endpoints.
In mbist the directory gate u_cg_directory has ENA held at 1, and OpenSTA
passes no clock edge through such a gate, so the directory macros and their
flops read as untimed. signoff --early times them and passed. The per-mode
reports now list such gates and leave that check to sign-off, while the
global placement stage still fails on any finding with the flow constraints.
Note that the flow's own mbist figure therefore leaves out the directory
paths. They are covered by the flow constraints, which leave the collar
select free.

4 Not checked
=============

The mbist and shift reports of this run were not repeated after the change
above.
