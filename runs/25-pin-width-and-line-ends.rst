.. ============================================================================
.. 25-pin-width-and-line-ends.rst  Pin width, supply via pads and line ends
.. ============================================================================

=================================================
Run 25: pin width, supply via pads and line ends
=================================================


1 What was run
==============

Run 24's final GDS breaks two rules of the kit that its sign-off did not
report, because the deck draws 171 of the die's windows and neither place
was among them:

* M4.S.1 (24 nm between M4 edges) at (132.200, 103.656) um, the place of
  the routing check's one marker in run 24.
* M5.W.3 (no M5 width of an even multiple of 24 nm) at (180.156, 0.400)
  and (182.172, 0.400) um, the clk and rst_n pins.

Run 25 is `make build/flow/6_eco_grt.odb` on commit 3f83445 in a clean
clone, with openroad on 8 threads, an empty build folder and an empty
HOME. It was stopped at 70% of the third pass of the detailed route
(49,637 violations after the first pass, 8,794 after the second, 7,045
at the stop). This machine ran the stages about 1.5 times slower than
run 23's (global route 2 h 4 min against 1 h 26 min, the first
detailed-route pass 56 min), so the whole flow did not fit in the time
available. No final GDS was made, so neither the sign-off
command nor the project's checks ran on run 25's layout.


2 Pins on M5
============

The floorplan script gave clk and rst_n pins of 48 x 400 nm on M5, twice
the layer's minimum width. They now take the minimum width from the
technology (24 nm), as the pin placer gives every other M5 pin. Run 25's
floorplan database reads:

.. code-block:: text

   clk M5 180144 0 180168 400
   rst_n M5 182160 0 182184 400
   ahb_hclk M5 190176 0 190200 84

The pin centres and the pin order are unchanged, and every stage up to
the global route gave run 23's figures: setup -66.9 ps after the clock
tree, -128.8 ps after the hold stage, 17 tracks of overflow in the first
global route.


3 Supply via pads on M4
=======================

The grid joins the M2 rails to the M5 stripes with a stack of vias at
every crossing. Its M4 pad is 24 nm tall and centred on the rail, which
lies half a track pitch off the M4 tracks. Run 25's grid database shows
the stack at the place of run 24's marker:

.. code-block:: text

   VDD M2 2160 103671 257094 103689
   VDD via VIA45_1_2_58_58 132192 103657 132312 103703
   VDD via VIA34_1_2_58_52 132206 103663 132298 103697
   M4 tracks from 12 at a pitch of 48 (dbu 1 nm)

The pad spans y 103.668 to 103.692 um, and the M4 track at 103.644 um
holds a wire from 103.632 to 103.656 um, 12 nm below the pad. Run 24's
ECO route laid the far-sink clock net clknet_far30082 on that track past
the pad, and its last pass reported no violation. The routing check of
sign-off found it as Metal_Spacing and Lef58EolKeepOut on M4.

A new stage after the ECO route (`flow/6_drc_fix.tcl`, `make drc_fix`)
runs the router's checker over the whole die, keeps each marker that a
check of a window 2 um around it finds again (the whole-die check also
reports markers at its tiles' edges), takes the wires off the marker's
signal nets, puts a blockage on the marker's box and layer, routes those
nets again and checks the die again. The final views read its database.
In run 25 the stage had not run on a routed database. Its report reader was
run on the second-pass report of run 25's detailed route (8,794 markers
read, 7,486 with two nets), and a window check on run 25's global-route
database took 8 s. The stage now confirms markers by a second whole-die
check instead, because the window checks were too slow on a routed
database (run record 26).


4 Gaps at line ends on M1 to M3
===============================

The deck's spacing rules for M1, M2 and M3 compute each gap and then
keep only the markers that touch no edge of the other length class: its
tip-to-side rule (25 nm) drops every marker that touches an edge longer
than 36 nm, which a tip-to-side gap always does, and its tip-to-tip rules
drop a marker that touches a side. Most gaps at short edges are therefore
not judged by sign-off's drc.

`scripts/check_tip_spacing.py` measures them over the whole GDS. It takes
every pair of edges within 31 nm on M1, M2 and M3 and holds its gap to
the rule of the design rule manual (section 3.12) for the two edges'
lengths: 18 nm side to side, 25 nm tip to side, 27 nm between tips of 24
to 36 nm, 31 nm where a tip is shorter than 24 nm, and 20 nm corner to
corner. It is part of `make checks`, so `make signoff` runs it on the
final GDS. Its faulty input (`tests/cases/tip_spacing/make_case.py`, an M2
line end 20 nm from an M2 bar) gives:

.. code-block:: text

   M2: 3 edge pairs within 31 nm, 1 under their rule, worst S.2 tip-to-side 20.0 nm against 25 nm
   CHECK tip-spacing FAIL 1 0

Each of the 212 cells of the kit's three libraries in use (L, R and SL)
passes it on its own. On
run 25's legal placement, streamed to GDS, it read 1,704,213 M1 pairs and
89,316 M2 pairs with none under its rule, in 2 min 29 s. It has not been
run on a routed layout.


5 Not run
=========

* The rest of the detailed route, the ECO stage, the ECO route and the
  new DRC fix stage, so no routed layout of run 25 exists.
* The final views, the sign-off command (among them `--only drc --seed 1`,
  whose windows cover the place of the M4.S.1 marker) and the project's
  checks on the final views, the tip spacing check among them.
* A run of the kit's deck over the whole die. On run 25's legal placement
  it had reached line 160 of its rules after 15 minutes and was stopped.
