.. ============================================================================
.. table.rst  Runs of the implementation flow
.. ============================================================================

==============
Flow runs
==============

Every run below was made with NUM_MIGRATIONS = 8. Setup slack is at the SS
corner in the func and mbist modes, and hold slack is at the FF corner, both
with placement parasitics unless the stage says otherwise. A dash marks a
figure that the run did not reach, and "flow" marks a figure under the flow
constraints, which time every mode at once. Overflow is the global router's
total overflow in tracks on M2 to M7, and DRC is the detailed router's
violation count after its last pass. Run 08 gives slack on global-route
parasitics, with hold under the flow constraints too. Run 09 gives slack
after its hold stage, the overflow of its first global route and the second
pass of a detailed-route trial on that route. Its global-route repair was
stopped, and a trial of its tree and hold stages with larger unit gates
gave +4.5 ps of setup (run record, section 5). Run 10 gives slack on
extracted parasitics after a detailed route of one pass, and the overflow
of its second global route. Run 11 gives slack and overflow on the fresh
route at the end of its global-route stage, and hold at FF from the hold
repair of that stage. Run 12 gives slack from the whole sign-off run on
its final views and the overflow of its second global route, run 13 gives slack after its hold stage and the overflow of its
first global route, whose stage was stopped, and run 14 gives slack from
the whole sign-off run that `make signoff` made on its final views and the
overflow of its second global route. Run 15 gives slack on extracted
parasitics of its routed database before the ECO stage, read by the flow at
SS with hold at SS, the overflow of its second global route, and the cell
area of the flow's report less the macros. Run 16 gives the violation
count at 30% of the first pass of its ECO route, which was stopped. Run 17
gives slack from the whole sign-off run that `make signoff` made on its
final views, the overflow of its first global route (the incremental
second route prints none), and the cell area at global route less the
macros, and run 18 gives the same figures of its own `make signoff`. Run
19 gives the figures of its trial B, an ECO on run 18's routed database
whose route kept every untouched wire: slack on extracted parasitics after
the ECO route under the flow constraints (hold at SS, -219.9 ps), and the violation
count after the ECO route's last pass. Run 20, release 1.0, gives the
same figures as run 18 of its own `make signoff`. Run 21 gives slack from
the whole sign-off run on its final views, after the ECO stage on run
20's routed database, the overflow of run 20's first global route, the
violation count after the ECO route's last pass, and the cell area of
the sign-off command. Run 22 gives the same figures of its own `make
signoff` from an empty build folder, with the overflow of its own first
global route. Run 23 gives the same figures of its own `make signoff`.
Run 24 gives the same figures of a `make signoff` that ran the ECO stage
and what follows again in a copy of run 23's build folder, with the
overflow of run 23's first global route. Run 25 gives slack at the end
of its global-route stage under the flow constraints, the overflow of its
first global route and the violation count after the second pass of its
detailed route, which was stopped in the third pass. Run 26 ran on in
run 25's build folder and gives slack at the end of the detailed route
under the flow constraints, on global-route parasitics, and the violation
count after the last pass of that route, before its stopped DRC fix
trial. The following table lists the runs.

===  ===================================  =============  ===============  ==============  =====  ========  ======  ===========
Run  Record                               Stage reached  WNS func/mbist   TNS func/mbist  Hold   Overflow  DRC     Area
                                                         (ps)             (ns)            (ps)   (GRT)             (um2 cells)
===  ===================================  =============  ===============  ==============  =====  ========  ======  ===========
01   01-scan-enable-stall                 global place   --               --              --     --        --      --
02   02-grid-check-before-legalization    global place   --               --              --     --        --      --
03   03-unloaded-slice-entries            legal place    +12.7 / +12.7    0 / 0           -0.8   16,382    --      12,723
04   04-facing-banks                      legal place    +19.2 / --       0 / --          +5.1   2,069     --      12,570
05   05-clock-tree-latency                clock tree     -443 (flow)      -249 (flow)     -204   2,699     --      --
06   06-register-enables-and-sram-clocks  clock tree     -51.1 / -51.1    -0.33 / -0.33   -153   739       --      14,245
07   07-first-full-pass                   detail route   -76.9 / -76.9    -2.30 / -2.30   +8.8   65        80,646  14,474
08   08-routed-timing                     detail route   -227.2 (flow)    -42.3 (flow)    -82.0  65        32,167  14,474
09   09-spread-placement                  global route   -30.5 (flow)     -0.33 (flow)    +5.0   312       12,121  13,982
10   10-capped-repair                     GDS            -202.7/-202.7    -16.8 / -16.8   -51.8  351       53,435  14,620
11   11-padded-placement                  global route   -109.2 (flow)    -14.6 (flow)    -29.3  105       --      --
12   12-idle-clock-tree                   GDS            -128.5/-128.5    -34.5 / -17.9   -41.8  190       0       14,089
13   13-reset-enable-gating               clock tree     -39.6 / -39.6    -0.86 / -0.69   +4.9   35        --      --
14   14-whole-make-signoff                GDS            -231.4/-165.8    -29.6 / -25.7   -47.4  33        0       13,959
15   15-tree-buffers-and-eco              detail route   -131.1 (flow)    -23.4 (flow)    -39.7  26        0       14,281
16   16-eco-route-without-guides          ECO route      --               --              --     --        2.5 M   --
17   17-incremental-second-route          GDS            -92.6 / -86.7    -4.04 / -3.15   -21.4  43        0       14,278
18   18-sram-halo-grid                    GDS            -91.8 / -91.8    -4.39 / -3.69   -19.5  14        0       14,307
19   19-eco-extraction                    ECO route      -228.9 (flow)    -90.6 (flow)    -220   --        0       --
20   20-release-1-0                       GDS            -91.8 / -91.8    -4.39 / -3.69   -19.5  14        0       14,307
21   21-eco-in-the-chain                  GDS            -45.8 / -45.8    -1.76 / -1.51   -32.9  14        0       14,189
22   22-port-defect-mends                 GDS            -97.1 / -97.1    -3.27 / -3.27   -14.0  103       0       14,343
23   23-release-cycle-transfer            GDS            -123.4 / -123.4  -4.18 / -4.18   -36.2  17        0       14,466
24   24-eco-spef-first                    GDS            -97.4 / -97.4    -0.71 / -0.70   -35.4  17        0       14,487
25   25-pin-width-and-line-ends           detail route   -142.3 (flow)    -1.78 (flow)    --     17        8,794   --
26   26-drc-fix-on-the-detailed-route     DRC fix        -142.2 (flow)    -1.68 (flow)    --     17        0       --
===  ===================================  =============  ===============  ==============  =====  ========  ======  ===========
