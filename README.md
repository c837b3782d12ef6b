# lme_slice

One slice of the line-granular migration engine of a CXL memory expander, in
ASAP7 at 800 MHz. The slice tracks 2,048 pages in a 4-way directory of sixteen
256x128 SRAMs, redirects every 64-bit host request to the near or the far tier,
and promotes hot lines into near-tier blocks (and writes dirty lines back) over
two AXI4 manager ports. Four 64x256 line buffers and a free-block FIFO in two
256x64 SRAMs complete the 22 macros, all placed flat with March C- BIST collars
on every macro input, full scan and two levels of clock gating. Configuration
and BIST results are reached over AHB-Lite on a separate 200 MHz fabric clock.

![Placed lme_slice: tag array north, location array south, lookup band between, line buffers north-east](doc/images/lme_slice_place.png)

The picture is the placed database of the run given in the table below
(die 360 x 225 um). The design is **not signed off**: it has been carried
through placement with timing met, and the clock tree, routing and the full
sign-off run are the open work listed below.

## Targets and measured results

Each figure names the run that gave it. Bench figures come from
`signoff run signoff/lme_slice.toml --only lock,design,bench`; layout figures
from the flow's own reports (`build/flow/reports/`), not yet from sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C, 5% OCV | placed, ideal clocks: setup WNS +16.2 ps func, +16.5 ps mbist, +4,341 ps shift; hold +4.6, +4.6, +7.8 ps at FF; after the first clock tree -443 ps (open) | placement of commit 74a516d, the start of run record 05 (mode reports of flow/report.tcl) |
| Setup and hold uncertainty | 25 ps, 8 ps | in every SDC | sdc/lme_slice.sdc |
| Port budgets | host 500, near 560, far 680, AHB 2,500 ps | in every SDC; early sign-off passes sdc, constrained, exceptions in all three modes | signoff --early on 4_gpl.odb, commit e0ffbb7 |
| Lookup interval | at most 2 cycles | 2.000 | bench test=workload, commit 74a516d |
| Move rate | move interval x migrations in flight / 16 at most 4 | 9.983 x 6.387 / 16 = 3.99 | bench test=workload, commit 74a516d |
| Lookup latency | at most 6 cycles | 4 | bench test=latency, commit 74a516d |
| MBIST | March C- on 22 macros in under 20,000 cycles, result per macro | 2,820 cycles, 22 result bits over AHB | bench test=mbist, commit 74a516d |
| SLVT share | at most 32% of cells | 10.1% | scripts/check_slvt.py on synthesis of 02:25 |
| Flops behind clock gates | at least 90% | 96.9% | scripts/check_gating.py on synthesis of 02:25 |
| Idle power | at most 15% of full-load cell power | 12.7% (no parasitics, no clock tree: optimistic) | scripts/check_idle_power.py on synthesis of 02:11 |
| Scan | 16 chains within 5% | 16 chains of 825 to 826 flops (13,204 scan flops), 3 lockup latches; shift simulation not yet run on the stitched netlist | flow run 05 (4_gpl) |
| Static IR drop | at most 3% per rail | not measured | open |
| Outline | 1.6:1 at 53% starting utilization | die 360.3 x 225.2 um, core 356.0 x 222.5 um, 53.6% after global placement | flow run 05 (2_floorplan, check_floorplan) |
| Coverage | 90% lines and branches | 98.5% lines, 98.4% branches | signoff --only coverage, commit 5e845bc |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | signoff --only mutants, commit 5e845bc |

NUM_MIGRATIONS is 8, the value in the allowed range of 8 to 24 that comes
nearest the planned 50,000 cells: synthesis gave 110,640 cells at 16 contexts
and 85,460 at 8 (first synthesis), and 87,067 cells (10,874 um2) at 8 for
commit 74a516d. Each context costs about 3,150 cells against the plan's 900.

## Closed and open

Closed: the specification, interface, design review and integration notes
(`doc/`), two Murphi models of the protocol (`make model`), the full RTL at
size, the self-checking bench with its reference model (twelve runs), the BIST
fault-detection test, constraints for func, mbist and shift, and the flow
through legal placement with timing met at SS in every mode.

Open: the clock tree, routing, GDS and the full sign-off run in every mode
(`make signoff`). The first tree (run record 05) missed setup by 443 ps: most
flops sit behind a unit gate and an inferred gate, about 850 ps from the root,
while the unit gates' own clock pins stay near the root, so paths into their
enables lose about 670 ps. The unit-gate enables need short register paths and
the gates need to move toward their flops before the tree can close. Also open:
static IR drop, gate-level simulation on the final netlist, the scan shift
simulation on the stitched netlist, idle power with parasitics and the clock
tree, and the hand-off views (`make handoff`, written but not yet run). Every
open sign-off item stands in `signoff/pending`.

## Building and testing

The tools are those of the machine image: Yosys 0.69 (read_slang built in),
OpenROAD, Verilator 5, Icarus 13, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and the sign-off command
`signoff`, which the project needs and does not contain. `make model` also
installs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage under `signoff`, the BIST fault test, the flow through global placement with its checks, the floorplan check and `signoff --early` |
| `make bench` | the twelve bench runs under `signoff` |
| `make place` | synthesis, floorplan, power grid, global and legal placement (`build/flow/`) |
| `make finish` | on to clock tree, routing, final database, netlist, SPEF and GDS |
| `make signoff` | the whole flow and `signoff run signoff/lme_slice.toml` |
| `make checks` | the project's own checks (SLVT share, gated flops, four-state reset, scan shift, idle power, utilization) |
| `make model` | the Murphi models (outside CI) |

`build/` is where every result goes; it may be a link to a larger disk.
Run records are in `runs/`.
