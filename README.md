# lme_slice

One slice of the line-granular migration engine of a CXL memory expander, in
ASAP7 at 800 MHz. The slice tracks 2,048 pages in a 4-way directory of sixteen
256x128 SRAMs, redirects every 64-bit host request to the near or the far tier,
and promotes hot lines into near-tier blocks (and writes dirty lines back) over
two AXI4 manager ports. Four 64x256 line buffers and a free-block pool in two
256x64 SRAMs complete the 22 macros, all placed flat with March C- BIST collars
on every macro input, full scan and two levels of clock gating. Configuration
and BIST results are reached over AHB-Lite on a separate 200 MHz fabric clock.

![lme_slice final database of run 24: tag array north, location array south, lookup band between, line buffers north-east](doc/images/lme_slice_run24_final.png)

The picture is the final database of run 24 (die 360.288 x 225.180 um),
drawn with its wires hidden.

## Release 1.0

Release 1.0 is commit 18f1842. Run 20 (`runs/20-release-1-0.rst`) built
it with `make signoff` as one command in a clean clone of that commit, on
an empty build folder and with an empty HOME, from synthesis through the
sign-off command, the project's checks and the hand-off views, in 4 h 2
min. It ended with SIGNOFF OPEN, and release 1.0 does not contain the ECO
stage.

## State of closure

**The design is not signed off.** Run 23 (`runs/23-release-cycle-transfer.rst`)
is `make signoff` in a clean clone of commit f93ec10, with the bench and
documents of commit 4bcd0e0, on an empty build folder and with an empty
HOME. It lays out the RTL as it stands, the floorplan at the outline of
the RTL freeze and the scan stitch that keeps synchronizer first stages
off the chain ends. It ended with SIGNOFF FAIL: 22 checks pass, among
them equivalence, the gate-level bench (a clean March C- on all 22 macros
and then an injected fault, on the final netlist), LVS, routing, power, IR
drop, coverage and mutants (30 of 30, 20 of 20). Crossings and the die
area pass, and failed only because their pending rows had nothing left
under them.

Run 24 (`runs/24-eco-spef-first.rst`) is `make signoff` on commit 9903a88
in a copy of run 23's build folder, so it ran the ECO stage and what
follows again. Its ECO reads the SPEF before the SDC, as sign-off does,
and turns the hold cells on the host, near and far inputs into plain
buffers before it repairs hold. It ended with SIGNOFF FAIL: 23 checks
pass, routing fails on one marker that its ECO route left, and slack,
clocks, electrical and DRC stay open. Every project check passes except
the lookup-pipeline timing.

Run 24's final GDS also breaks M4.S.1 at that marker and M5.W.3 at the
clk and rst_n pins, outside the windows that sign-off's DRC drew. The pins
now take the M5 minimum width, and a stage after the ECO route reroutes
the nets of the router's markers (run record 25). Run 25's detailed
route ended with no violation by the router's count, and on that database
the DRC fix stage confirmed one place of the same kind, an M4 wire of
net13342 12 nm from a VDD via pad (run record 26). Its route of that net
did not end in the time available, so no final GDS carries the fixes yet.

The table gives the open items, each with its cause as far as it is
known, and each stands in `signoff/pending`.

| Item | Run 24 (run 23) | Limit | Cause |
|---|---|---|---|
| setup, SS, func and mbist | -97.4 ps, 33 endpoints, 0.71 ns (-123.4 ps, 138, 4.18 ns) | 0 | the in-flight unit's clock gate sits near the root, and its clock arrives 481 ps ahead of the register that launches its enable; fine clock-gate enables follow. In run 23 input paths through hold cells came first |
| hold, SS / TT / FF | -10.6 / -22.3 / -35.4 ps (-11.9 / -23.1 / -36.2 ps) | 0 | the worst ends at a register that the ECO put behind a far-sink clock buffer, the others are scan hops; the ECO repairs hold on placement estimates of the nets that it changes |
| lookup bound in functional timing | -25.6 ps, 4 endpoints (-23.8 ps, 4) | 0 | lookup paths that the flavour swaps alone did not close |
| port-register skew, SS / TT / FF | 129.2 / 87.4 / 66.3 ps, 25 / 2 / 1 registers (130.4 / 88.9 / 67.9 ps) | 62.5 ps | a location-array register 114 um from its leaf buffer, and four leaf nets of clk's own register tree 60 to 90 ps late after the route |
| clock-pin slew, TT | 104.0 ps, 25 of 13,333 pins (104.2 ps, 26) | 60 ps | sinks that the ECO leaves on long branch nets |
| data slew and capacitance, SS | 302 pins, worst 793 ps; 1 pin at 29.8 fF (285, 799 ps; 1) | 320 ps, 23.0 fF | long routed nets whose drivers the ECO only swaps to SLVT |
| routing | 1 marker of M4 spacing (none) | none | a far-sink clock net that the ECO route left 12 nm below the M4 pad of a VDD via stack, which its last pass did not report; run 25's detailed route has one more such place (net13342), which the DRC fix stage confirmed, and its new route of that net did not end (run 26) |
| DRC | 286 markers of M4.S.2 (286); outside the drawn windows, M4.S.1 once and M5.W.3 at two pins | none beyond a stock block's | `tool:` the 286 markers lie inside kit SRAM abstracts, and the deck's M1 to M3 rules leave most gaps at line ends unjudged; the M4.S.1 and M5.W.3 places are fixed in the flow and not yet laid out |
| move rate, one traffic draw | 4.035 on +seed=4 (4.021 before the RTL change of commit f4a5439) | 4.0 | one draw of the workload's traffic, not traced; the sign-off draw gives 3.985 |

The DRC row is a fault of the sign-off command as it serves this design,
tried again with signoff 1.6d in runs 23 and 24: all 286 markers of its one rule
beyond a stock block's (M4.S.2) lie between a signal pin and a supply
stripe 24 nm apart inside the kit's own SRAM abstracts, which the design
cannot change. `scripts/check_macro_spacing.py` stands in for that rule
and fails on any marker elsewhere; the row stays open with a `tool:`
reason. The deck's spacing rules for M1 to M3 also drop every marker that
touches an edge of the other length class, so most tip-to-side and
tip-to-tip gaps go unjudged. `scripts/check_tip_spacing.py` stands in for
those rules and measures every gap at a line end on M1 to M3 of the whole
GDS against the design rule manual. It has not yet run on a routed
layout.

The ECO stage (`make eco`) works on the extracted routed database, read
before the constraints so that the port budgets count from the pin that
sign-off picks, and keeps every wire that it does not have to change. It
makes the hold cells on the host, near and far inputs plain buffers,
buffers the far
sinks of slow clock leaf nets, moves late scan-chain ends, repairs setup
by threshold-voltage swaps alone in rounds judged on the extracted wires,
with the clock network and the registers kept out, swaps the drivers of
slew misses to SLVT and repairs hold. Its detailed route is started again,
up to six times, when the router stops with DRT-1231 on a kept wire's
pin. In run 22 the first two attempts stopped so and the third ended
clean, and in runs 23 and 24 the first ended clean. The DRC fix stage
that follows (`make drc_fix`) checks the routed die with the router's
checker, keeps each marker that a second whole-die check with 17 um
tiles also reports, and routes the signal nets of those markers again
around a blockage on each marker's box. Its route sweeps the whole die,
which took over an hour for one net in run 26.

## Targets and measured results

Each figure names the run that gave it. Run 24 is `make signoff` on
commit 9903a88 from run 23's routed database, and its figures come from
the sign-off run and the project's checks on its final views. Bench figures come from the sign-off run, whose bench equals
`signoff run signoff/lme_slice.toml --only lock,design,bench` on that
commit, and `make bench` on the current RTL gives the same.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C, 5% OCV | extracted: setup WNS -97.4 ps in func and mbist (33 endpoints, 0.71 ns) (open); port-register skew 129.2 ps at SS, 87.4 ps at TT and 66.3 ps at FF against 62.5 ps, over 1,930 port registers (open); clock slew 104.0 ps at TT against 60 ps (25 of 13,333 pins) (open) | run 24, signoff slack and clocks |
| Hold | at SS and FF | extracted: -10.6 ps at SS (11 endpoints), -22.3 ps at TT (12), -35.4 ps at FF (31), the worst into s4_addr[61], a register behind a far-sink clock buffer (open) | run 24, signoff slack |
| Setup and hold uncertainty | 25 ps, 8 ps | in every SDC | sdc/lme_slice.sdc |
| Port budgets | host 500, near 560, far 680, AHB 2,500 ps | in every SDC; early sign-off passes sdc, constrained, exceptions in all three modes | signoff --early on 4_gpl.odb, `make ci` run on commit 01826cf |
| Lookup interval | at most 2 cycles | 2.000 | bench test=workload, run 24 sign-off |
| Move rate | move interval x migrations in flight / 16 at most 4 | 9.983 x 6.387 / 16 = 3.99 on the sign-off draw; 10.180 x 6.341 / 16 = 4.035 on +seed=4 (open, `signoff/pending`) | bench test=workload, run 24 sign-off; +seed=1 to 6 by hand on commit f4a5439 |
| Lookup latency | at most 6 cycles | 4 cycles on the bench; in functional timing the lookup pipeline misses setup by 25.6 ps at SS on 4 endpoints (open) | bench test=latency, run 24 sign-off; `make lookup-timing` in run 24 |
| MBIST | March C- on 22 macros in under 20,000 cycles, result per macro | 2,820 cycles with result 0 on all 22 macros read over AHB, then a stuck read bit in location macro 8 read back as result 0x100, on RTL and on the final netlist from all ones and three random starts | bench test=mbist and gatesim, run 24 sign-off |
| SLVT share | at most 32% of cells | 5.9% | scripts/check_slvt.py in run 24 (7_final.v) |
| Flops behind clock gates | at least 90% | 99.3% | scripts/check_gating.py in run 24 (7_final.v) |
| Idle power | at most 15% of full-load cell power | 9.4% (idle 1.160 mW, full load 12.373 mW of standard cells) | scripts/check_idle_power.py in run 24 (7_final.v, 7_final.spef) |
| Scan | 16 chains within 5% | 16 chains of 832 to 833 flops, spread 0.1%, shift simulation passes on every chain | scripts/check_scan.py in run 24 (7_final.odb) |
| Static IR drop | at most 3% per rail | VDD 2.26% (15.8 mV), VSS 2.71% (19.0 mV) | run 24, signoff ir |
| Outline | 1.6:1 at 53% starting utilization, die fixed at RTL freeze | die 360.288 x 225.180 um (81,129.7 um2, 824 rows), core 355.968 x 222.480 um, 1.600:1; 53.1% after synthesis, 56.7% on the final database | run 24, signoff goals; scripts/check_utilization.tcl in run 24 (7_final.odb) |
| Routing | M1 to M7, power on M8 and M9 | first global route 17 tracks of overflow (runs 23 and 25); detailed route and ECO route to no violation by the router's count; LVS passes; the routing check finds one M4 spacing marker on a far-sink clock net (open), and the DRC fix stage confirmed one such place on run 25's detailed route (run 26); DRC 286 markers of M4.S.2, all inside the SRAM abstracts (open, tool), and outside the drawn windows M4.S.1 at that marker and M5.W.3 at the clk and rst_n pins (open, fixed in the flow and not yet laid out) | run 24, signoff routing, lvs and drc; scripts/check_macro_spacing.py; run records 25 and 26 |
| Logic checks | equivalence with synthesis and RTL, gate-level bench, structure, crossings | equivalence, RTL, gate-level bench, structure and crossings pass on the final netlist | run 24, signoff run |
| Coverage | 90% lines and branches | 99.88% lines, 99.75% branches | run 24 sign-off |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30 and 20 of 20, and one more mutant proved equivalent. On a second draw (--seed 2) the bench caught 20 of 30 and 19 of 20 on commit 0d20fe3, and 26 of 30 and 20 of 20 with the checks that commits 988100d and b1b84e3 add, the same on the RTL of commit f93ec10 | run 24 sign-off; --seed 2 by hand on commits 0d20fe3, b1b84e3 and 8234800 |

NUM_MIGRATIONS is 8, the value in the allowed range of 8 to 24 that comes
nearest the planned 50,000 cells: synthesis gave 110,640 cells at 16 contexts
and 85,460 at 8 (first synthesis), and 87,181 cells (10,883 um2) at 8 for the
frozen RTL. Each context costs about 3,150 cells against the plan's 900.

## RTL freeze

The RTL was frozen at commit ed78b81. The first later change to `rtl/`
(commit 32538f8) removes an unused package constant, and the synthesized
netlist of the CI run on commit 8d6015f is byte for byte that of run 14. Its synthesis
gives 10,883 um2 of standard cells, 11,846 um2 once the flops are swapped for
scan flops, and with the 30,101 um2 of macros at a starting utilization of 53%
and a 1.6:1 shape the outline is a core of 355.968 x 222.480 um (824 rows) in
a die of 360.288 x 225.180 um (specification, section 8.1). Every RTL change
from here on needs a reason from a report, a review or a failing test, and
coverage runs in CI.

The RTL changes made after the freeze, each with the bench check that
fails before it and passes after it, are given in the record of the run
that first laid them out (run records 22 and 23).

## Closed and open

Closed: the specification, interface, design review and integration notes
(`doc/`), two Murphi models of the protocol (`make model`), the full RTL at
size, the self-checking bench with its reference model, the BIST
fault-detection test, constraints for func, mbist and shift, and `make
signoff`, which runs from a clean checkout to the final database, netlist,
SPEF and GDS with scan, clock trees, hold repair, a capped repair at global
route with an incremental second route, a detailed route that ends with
no violation (run 20) and the ECO stage on the routed database (run 21),
then the whole sign-off command and the project's checks. LVS, power, IR
drop, the gate-level bench with MBIST on the final netlist, idle power,
gating, SLVT share, scan and utilization pass, and so do crossings and
the die area since run 23. Routing passed in run 23 and fails on one
marker in run 24. Run 24's GDS breaks M4.S.1 and M5.W.3 outside the
windows that sign-off's DRC drew, and the fixes of run record 25 are not
yet laid out. The hand-off views (`make handoff`) are built and read
back from the final database of each `make signoff`, and the pin order
for the memory-controller owners is `doc/pin_order.rst`.

Open: the items of the table under State of closure, each with its figure
in `signoff/pending`. The ECO stage repairs the nets that it changes on
placement estimates, which the route did not bear out for hold (run
records 21 to 24). The stages before it still read the SDC before the
wires, so up to the route the port budgets count from a different clock
pin than sign-off's, and so do the flow's reports of the final views.

Weaknesses left: four mutants of the second mutant draw survive. Three of
them cannot change the ports, as reasoning and simulation of all twelve
runs show: one holds the directory's unit clock gate open, one adds a
write to the free-block buffer that a refill always overwrites first, and
one forces a position match of wait-buffer entry 6 at a commit of its own
context, which only matters for a line outside the committed block, and a
monitor of the bench runs found no waiting entry with such a line in 849
commits. The fourth stops the free-block buffers' BIST, which shows only
with a stuck bit in one of them, and no run of the bench places one there.

## Building and testing

The tools are those of the machine image: Yosys 0.69 (read_slang built in),
OpenROAD, Verilator 5, Icarus 13, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and the sign-off command
`signoff`, which the project needs and does not contain. `make model` also
installs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage under `signoff`, the BIST fault test, the flow through global placement with its checks, the floorplan check, `signoff --early`, and the project's checks on faulty inputs |
| `make bench` | the bench runs under `signoff` |
| `make place` | synthesis, floorplan, power grid, global and legal placement (`build/flow/`) |
| `make finish` | on to clock tree, hold stage, routing, final database, netlist, SPEF and GDS |
| `make eco` | extraction of the routed database in a session of its own, then on it, with the SPEF read before the constraints, far-sink clock buffers, scan-chain ends, plain buffers for the input hold cells, flavour swaps for setup and slew, and hold repair, then a detailed route that keeps every other wire, started again up to six times when the router stops with DRT-1231 (`build/flow/6_eco.odb`) |
| `make drc_fix` | the router's checker on the ECO-routed die, and a new route of the signal nets of each confirmed marker around a blockage (`build/flow/6_drc_fix.odb`, which 7_finish reads) |
| `make signoff` | the whole flow, `signoff run signoff/lme_slice.toml` and the project's checks on the final views, the clock report, the lookup-pipeline timing and the hand-off views; `ROUTE_END_ITER=N` stops the detailed router after pass N |
| `make checks` | the project's own checks (SLVT share, gated flops, four-state reset, scan shift, idle power, utilization, spacing at line ends on M1 to M3 of the final GDS); `make signoff` also matches the M4.S.2 DRC markers against the SRAM abstracts (`scripts/check_macro_spacing.py`) |
| `make bad-inputs` | each project check on a faulty copy of its input, which it must fail (`tests/checks/run.sh`) |
| `make handoff` | the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, one SDC a mode, GDS) in `build/handoff/`, each read back once |
| `make clock-report` | insertion delay, skew and port-register spread of the final database at SS, TT and FF (`scripts/clock_report.tcl`) |
| `make lookup-timing` | setup of the host lookup pipeline (host port, lookup and directory registers, directory macros, redirect queues and ports) in func at SS on the final database and SPEF (`scripts/lookup_timing.tcl`); `make signoff` runs it |
| `make model` | the Murphi models (outside CI) |

`build/` is where every result goes; it may be a link to a larger disk.
Run records are in `runs/`.
