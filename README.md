# lme_slice

One slice of the line-granular migration engine of a CXL memory expander, in
ASAP7 at 800 MHz. The slice tracks 2,048 pages in a 4-way directory of sixteen
256x128 SRAMs, redirects every 64-bit host request to the near or the far tier,
and promotes hot lines into near-tier blocks (and writes dirty lines back) over
two AXI4 manager ports. Four 64x256 line buffers and a free-block FIFO in two
256x64 SRAMs complete the 22 macros, all placed flat with March C- BIST collars
on every macro input, full scan and two levels of clock gating. Configuration
and BIST results are reached over AHB-Lite on a separate 200 MHz fabric clock.

![lme_slice final database: tag array north, location array south, lookup band between, line buffers north-east](doc/images/lme_slice_final.png)

The picture is the final database of run 14 (die 360 x 225 um), drawn with
its wires hidden. Its detailed route ended with no violation.

**The design is not signed off.** Run 14 is the first `make signoff` from a
clean checkout (commit c2108aa): it took the frozen RTL to GDS in 4 h 44 min
and ran the whole sign-off command and the project's checks on the final
views (`runs/14-whole-make-signoff.rst`). The sign-off run ended with
SIGNOFF FAIL: 22 checks pass, among them equivalence, the gate-level bench,
routing, LVS and IR drop (2.70%). Crossings failed on a scan-out entry that
no longer matched the stitch, which is now corrected and passes alone. Open
are setup (-231.4 ps at SS), hold (-47.4 ps at FF), port-register skew
(223.7 ps against 62.5 ps), clock slew at the pins (165.2 ps against 60 ps),
988 slew misses, and DRC. Every project check passes on the final views,
idle power at 7.9% among them.

The DRC row is a fault of the sign-off command as it serves this design:
all 272 markers of its one rule beyond a stock block's (M4.S.2) lie between
a signal pin and a supply stripe 24 nm apart inside the kit's own SRAM
abstracts, which the design cannot change.
`scripts/check_macro_spacing.py` stands in for that rule and fails on any
marker elsewhere; the row stays open with a `tool:` reason.

Run 15 (`runs/15-tree-buffers-and-eco.rst`) routed the tree stage of
commit e0e4618, with a BUFx12 root and BUFx8 leaf buffers, on run 14's
placement. On the extracted routed database, read by the flow, setup is
-131.1 ps at SS, hold -39.7 ps, 61 port registers lie up to 5.1 ps beyond
the 62.5 ps limit (run 14: 1,136, up to 195 ps), and 253 clock pins have
more than 60 ps of slew at SS (run 14: 729). The ECO stage cleared setup
and hold on run 15 on mixed parasitics, but its route of the whole design
from the guides undid the repair (-166.8 ps setup, -111.5 ps hold), so it
stays out of the `make signoff` chain (`make eco`).

## Targets and measured results

Each figure names the run that gave it. Runs 07 to 14 are passes of the flow
from synthesis of the frozen RTL towards GDS (records
`runs/07-first-full-pass.rst` to `runs/14-whole-make-signoff.rst`). Run 14
is `make signoff` on a clean checkout of commit c2108aa, and its figures come
from the sign-off run and the project's checks that it made. Run 15 figures
are the flow's own extracted timing, which equalled the sign-off command's
on run 14's database to 0.1 ps.
Bench figures come from `signoff run signoff/lme_slice.toml --only
lock,design,bench`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C, 5% OCV | extracted: setup WNS -231.4 ps in func (848 endpoints, 29.6 ns), -165.8 ps in mbist (open); port-register skew 223.7 ps against 62.5 ps (1,146 of 1,926), clock slew 165.2 ps at TT against 60 ps (open). Run 15 before the ECO: setup -131.1 ps, port registers -67.6 to +45.8 ps from the mean (61 beyond), 253 clock pins over 60 ps at SS (open) | run 14, signoff slack and clocks; run 15, flow extracted |
| Hold | at SS and FF | extracted: -47.4 ps at FF (118 endpoints), -51.5 ps at SS, on scan hops in the lookup unit (open). Run 15 before the ECO: -39.7 ps at SS (open) | run 14, signoff slack; run 15, flow extracted |
| Setup and hold uncertainty | 25 ps, 8 ps | in every SDC | sdc/lme_slice.sdc |
| Port budgets | host 500, near 560, far 680, AHB 2,500 ps | in every SDC; early sign-off passes sdc, constrained, exceptions in all three modes | signoff --early on 4_gpl.odb, `make ci` run on commit 5c362c7 |
| Lookup interval | at most 2 cycles | 2.000 | bench test=workload, `make ci` run on commit 5c362c7 (frozen RTL) |
| Move rate | move interval x migrations in flight / 16 at most 4 | 9.983 x 6.387 / 16 = 3.99 | bench test=workload, `make ci` run on commit 5c362c7 (frozen RTL) |
| Lookup latency | at most 6 cycles | 4 | bench test=latency, `make ci` run on commit 5c362c7 (frozen RTL) |
| MBIST | March C- on 22 macros in under 20,000 cycles, result per macro | 2,820 cycles, 22 result bits over AHB, a stuck read bit in location macro 8 read back as result 0x100 | bench test=mbist, `make ci` run on commit 5c362c7 (cycles); signoff --only bench on commit 65117e0 (fault) |
| SLVT share | at most 32% of cells | 4.2% of 102,100 cells | scripts/check_slvt.py in run 14 (7_final.v) |
| Flops behind clock gates | at least 90% | 99.3% | scripts/check_gating.py in run 14 (7_final.v) |
| Idle power | at most 15% of full-load cell power | 7.9% (idle 0.863 mW, full load 10.863 mW of standard cells) | scripts/check_idle_power.py in run 14 (7_final.v, 7_final.spef) |
| Scan | 16 chains within 5% | 16 chains of 825 to 826 flops, spread 0.1%, shift simulation passes on every chain | scripts/check_scan.py in run 14 (7_final.odb) |
| Static IR drop | at most 3% per rail | VSS 2.70% (18.9 mV), VDD 2.40% (16.8 mV) | run 14, signoff ir |
| Outline | 1.6:1 at 53% starting utilization | die 360.288 x 225.180 um, core 355.968 x 222.480 um, 1.600:1; 56.0% on the final database | scripts/check_utilization.tcl in run 14 (7_final.odb) |
| Routing | M1 to M7, power on M8 and M9 | global route 33 tracks of overflow; detailed route to no violation in nine passes; the routing and LVS checks pass; DRC 272 markers of M4.S.2, all inside the SRAM abstracts (open, tool) | run 14, signoff routing, lvs and drc; scripts/check_macro_spacing.py |
| Logic checks | equivalence with synthesis and RTL, gate-level bench, structure, crossings | equivalence, gate-level bench and structure pass on the final netlist; crossings pass with the corrected scan-out entry | run 14, signoff run; `--only crossings` on run 14 at commit 8509ce4 |
| Coverage | 90% lines and branches | 99.64% lines, 99.61% branches | signoff --only coverage on the bench of commit 32538f8 |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30 (96.7%), 20 of 20 (100%). The survivor lowers the write-address lead over write data from three to two, which the specification does not bound and which moved the move interval by 1%. On a second draw (--seed 2) the bench catches 21 of 30 and 18 of 20, below the bar for all mutants (collar data bits, the second FIFO macro, BIST stage enables, the directory gate enable, the in-flight CAM) | signoff --only mutants on the bench of commit 32538f8 |

NUM_MIGRATIONS is 8, the value in the allowed range of 8 to 24 that comes
nearest the planned 50,000 cells: synthesis gave 110,640 cells at 16 contexts
and 85,460 at 8 (first synthesis), and 87,181 cells (10,883 um2) at 8 for the
frozen RTL. Each context costs about 3,150 cells against the plan's 900.

## RTL freeze

The RTL is frozen at commit ed78b81. The one later change to `rtl/`
(commit 32538f8) removes an unused package constant, and the synthesized
netlist of the CI run on commit 8d6015f is byte for byte that of run 14. Its synthesis
gives 10,883 um2 of standard cells, 11,846 um2 once the flops are swapped for
scan flops, and with the 30,101 um2 of macros at a starting utilization of 53%
and a 1.6:1 shape the outline is a core of 355.968 x 222.480 um (824 rows) in
a die of 360.288 x 225.180 um (specification, section 8.1). Every RTL change
from here on needs a reason from a report, a review or a failing test, and
coverage runs in CI.

## Closed and open

Closed: the specification, interface, design review and integration notes
(`doc/`), two Murphi models of the protocol (`make model`), the full RTL at
size, the self-checking bench with its reference model, the BIST
fault-detection test, constraints for func, mbist and shift, and `make
signoff`, which runs from a clean checkout to the final database, netlist,
SPEF and GDS with scan, clock trees, hold repair, a capped repair at global
route and a detailed route that ends with no violation, then the whole
sign-off command and the project's checks (run 14). Routing, LVS, IR drop,
idle power, gating, SLVT share, scan and utilization pass. The hand-off
views (`make handoff`) are built and read back, so far from run 14's final
database, and the pin order for the memory-controller owners is
`doc/pin_order.rst`.

Open: setup and hold timing, slew, port-register skew and clock slew, which
the stronger tree of run 15 narrowed and the ECO stage has not yet closed
(its route must keep the wires of untouched nets), and no `make signoff`
has yet run with the new tree; DRC, held by the
`tool:` row above. Every open sign-off item stands with its figure in
`signoff/pending`.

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
| `make eco` | repair on the extracted routed database, then a new route of the whole design from the guides (`build/flow/6_eco.odb`); not in the chain, because on run 15 the new route undid the repair |
| `make signoff` | the whole flow, `signoff run signoff/lme_slice.toml` and the project's checks on the final views, the clock report, the lookup-pipeline timing and the hand-off views; `ROUTE_END_ITER=N` stops the detailed router after pass N |
| `make checks` | the project's own checks (SLVT share, gated flops, four-state reset, scan shift, idle power, utilization); `make signoff` also matches the M4.S.2 DRC markers against the SRAM abstracts (`scripts/check_macro_spacing.py`) |
| `make bad-inputs` | each project check on a faulty copy of its input, which it must fail (`tests/checks/run.sh`) |
| `make handoff` | the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, one SDC a mode, GDS) in `build/handoff/`, each read back once |
| `make clock-report` | insertion delay, skew and port-register spread of the final database at SS, TT and FF (`scripts/clock_report.tcl`) |
| `make lookup-timing` | setup of the host lookup pipeline (host port, lookup and directory registers, directory macros, redirect queues and ports) in func at SS on the final database and SPEF (`scripts/lookup_timing.tcl`); `make signoff` runs it |
| `make model` | the Murphi models (outside CI) |

`build/` is where every result goes; it may be a link to a larger disk.
Run records are in `runs/`.
