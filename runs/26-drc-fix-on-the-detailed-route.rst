.. ============================================================================
.. 26-drc-fix-on-the-detailed-route.rst  DRC fix stage on a routed database
.. ============================================================================

===================================================
Run 26: DRC fix stage on run 25's detailed route
===================================================


1 What was run
==============

Run 25's build folder was kept, so its clone (commit 1182d10, whose stages
up to the detailed route equal those of 3f83445) ran on from the
global-route database with `make build/flow/7_final.odb`, openroad on 8
threads and an empty HOME. The detailed route ended with no violation
after eight passes in 2 h 58 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 49637.
   [INFO DRT-0199]   Number of violations = 8794.
   [INFO DRT-0199]   Number of violations = 6911.
   [INFO DRT-0199]   Number of violations = 210.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 22:09:32, elapsed time = 02:58:37, memory = 31173.52 (MB), peak = 41301.38 (MB)

Setup on global-route parasitics was -142.2 ps (flow, TNS -1.68 ns). The
ECO stage was then stopped, because it and the DRC fix trial below did
not fit in memory together and the ECO route could not have ended within
the time available. Run 26 is that trial: the DRC fix stage and the final
views on the detailed-route database itself, in a side folder whose
`6_eco.odb` is a link to `6_route.odb`. Its layout has no ECO, so its
timing is not the design's, but its wires, pins and supply vias are those
of the flow.


2 Confirming the router's markers
=================================

The stage as committed in c7878d3 confirmed each marker of a whole-die
check with a check of a 2 um window around it. On the detailed-route
database the whole-die check gave 2,346 markers, and 2,344 of them lie
within 0.1 um of the lines of its 3.99 um tiles (seven global-route cells
of 570 nm). Every window check loads the design again, and 190 windows
took 23 minutes, so the trial was stopped.

The stage now runs a second whole-die check with the global-route grid
set to 17 um tiles, keeps a marker only where both checks report one on
the same layer, and then puts the grid back for the router. Both checks
agree on the one real place, an M4 wire of net13342 12 nm from the M4 pad
of a VDD via stack, the fault of run 24 at another place:

.. code-block:: text

   DRC fix: 6_drc_fix_before, 2346 and 268 markers in the two checks, 2 confirmed
   DRC fix:   {Metal Spacing} M4 143.1030 135.0120 143.1040 135.0240 {VDD net13342}
   DRC fix:   Lef58EolKeepOut M4 143.1030 135.0120 143.1040 135.0240 {VDD net13342}
   DRC fix: 1 nets routed again: net13342

The first check took 15 minutes and the second 4. The detailed route of
the one net then swept the whole die: its first pass took 40 minutes and
left 11 violations, and its second pass was at 60% (3 violations) after
28 minutes when the trial was stopped, because the session had no time
left for the check after the route and the final views.


3 Results
=========

The table compares the stage's two ways of confirming a marker on the
same detailed-route database.

===========================  ======================  ==========================
Figure                       window check (c7878d3)  second tile grid (047eaa4)
===========================  ======================  ==========================
markers, first check         2,346                   2,346
markers, second check        --                      268
confirmed                    -- (stopped at 190)     2 (one place)
time to confirm              23 min for 190          4 min for all
===========================  ======================  ==========================

The confirmed place is the kind of fault that the issue's M4.S.1 marker
showed in run 24, found on the flow's own detailed route, which reported
no violation after its last pass. The stage finds it. Whether the new
route of net13342 clears it was not seen, because the route did not end.


4 Not run
=========

* The end of the DRC fix stage's route and its second pair of checks,
  so the trial wrote no final views and no GDS.
* On a routed GDS: the sign-off command (`--only drc --seed 1`, whose
  windows cover the place of run 24's M4.S.1 marker, and the routing
  check), the tip spacing check and any check of the M5 pin widths.
* The ECO stage, the ECO route and the final views of the flow itself.
* A route of the DRC fix stage confined to the markers' nets' region. The
  router has no such option in this flow, and a whole-die sweep for one
  net takes over an hour here.
