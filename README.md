# lme_slice

One slice of the line-granular migration engine of a CXL memory expander, in
ASAP7 at 800 MHz. The slice tracks 2,048 pages in a 4-way directory of sixteen
256x128 SRAMs, redirects every 64-bit host request to the near or the far tier,
and promotes hot lines into near-tier blocks (and writes dirty lines back) over
two AXI4 manager ports. Four 64x256 line buffers and a free-block FIFO in two
256x64 SRAMs complete the 22 macros, all placed flat with March C- BIST collars
on every macro input, full scan and two levels of clock gating. Configuration
and BIST results are reached over AHB-Lite on a separate 200 MHz fabric clock.

![lme_slice after the clock trees and hold repair: tag array north, location array south, lookup band between, line buffers north-east](doc/images/lme_slice_tree.png)

The picture is the database of run 09 after its hold stage (die 360 x 225
um), with the logic placed at a density of 0.45. No routed database has
been written yet.

**The design is not signed off.** Runs 07 to 09 have taken the frozen RTL
through scan, both clock trees, hold repair and global routing, but no
detailed route has finished, so the final views and the whole sign-off run
are the open work. Run 08's router stalled at 32,167 violations on a
crowded placement. Run 09 spread the placement and cut the hold cells,
and a detailed-route trial on its global route left 12,121 violations after
the second pass, against 33,907. On global-route parasitics setup still
misses by about 380 ps, mostly on nets that the global router takes around
the line buffers (run record `runs/09-spread-placement.rst`).

## Targets and measured results

Each figure names the run that gave it. Runs 07 to 09 are passes of the flow
from synthesis of the frozen RTL towards GDS (records
`runs/07-first-full-pass.rst`, `runs/08-routed-timing.rst` and
`runs/09-spread-placement.rst`).
Bench figures come from `signoff run signoff/lme_slice.toml --only
lock,design,bench`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C, 5% OCV | after the hold stage, placement parasitics, flow constraints: setup WNS -30.5 ps, TNS -0.33 ns; +4.5 ps in a trial with the unit gates sized to ICGx4; on the first global route: -379.4 ps, TNS -134.1 ns in that trial (open) | run 09, hold stage and unit-gate trial |
| Hold | at SS and FF | placement parasitics: met at the 5 ps repair margin at FF; first global route of the unit-gate trial: -161.8 ps at FF (open) | run 09, hold stage and unit-gate trial |
| Setup and hold uncertainty | 25 ps, 8 ps | in every SDC | sdc/lme_slice.sdc |
| Port budgets | host 500, near 560, far 680, AHB 2,500 ps | in every SDC; early sign-off passes sdc, constrained, exceptions in all three modes | signoff --early on 4_gpl.odb, `make ci` run on commit 5c362c7 |
| Lookup interval | at most 2 cycles | 2.000 | bench test=workload, `make ci` run on commit 5c362c7 (frozen RTL) |
| Move rate | move interval x migrations in flight / 16 at most 4 | 9.983 x 6.387 / 16 = 3.99 | bench test=workload, `make ci` run on commit 5c362c7 (frozen RTL) |
| Lookup latency | at most 6 cycles | 4 | bench test=latency, `make ci` run on commit 5c362c7 (frozen RTL) |
| MBIST | March C- on 22 macros in under 20,000 cycles, result per macro | 2,820 cycles, 22 result bits over AHB, a stuck read bit in location macro 8 read back as result 0x100 | bench test=mbist, `make ci` run on commit 5c362c7 (cycles); signoff --only bench on commit 65117e0 (fault) |
| SLVT share | at most 32% of cells | 9.8% after synthesis, 3.5% after the hold stage | scripts/check_slvt.py on run 07 (1_synth.v, 5_hold.odb) |
| Flops behind clock gates | at least 90% | 95.0% | scripts/check_gating.py on run 07 (1_synth.v, 5_hold.odb) |
| Idle power | at most 15% of full-load cell power | 12.7% (no parasitics, no clock tree: optimistic) | scripts/check_idle_power.py on an earlier synthesis |
| Scan | 16 chains within 5% | 16 chains of 825 to 826 flops (13,204 scan flops), 4 lockup latches, shift simulation passes on every chain | scripts/check_scan.py on run 07 (4_place.odb) |
| Static IR drop | at most 3% per rail | not measured | open |
| Outline | 1.6:1 at 53% starting utilization | die 360.288 x 225.180 um, core 355.968 x 222.480 um, 1.600:1; 56.3% after the hold stage | run 07 (scripts/check_utilization.tcl on 5_hold.odb) |
| Routing | M1 to M7, power on M8 and M9 | first global route 312 tracks of overflow; a detailed-route trial on it left 52,974 violations after its first pass and 12,121 after its second (58 and 59 min on 8 threads, 37.7 GB); no detailed route has finished (open) | run 09 (6_grt first route, trial of 6_route) |
| Logic checks | equivalence with synthesis and RTL, gate-level bench, structure, crossings | all pass on the netlist of the global-routed database; not yet run on the final netlist | run 08, signoff --only on 6_grt.odb |
| Coverage | 90% lines and branches | 98.5% lines, 98.4% branches | signoff --only coverage, `make ci` run on commit 5c362c7 (frozen RTL) |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30 (96.7%), 18 of 20 (90%); two of the three survivors change only timing or queue depth, and the third shows only in a one-cycle window of the error log (run record 07, section 5) | signoff --only mutants on the bench of commit 65117e0 |

NUM_MIGRATIONS is 8, the value in the allowed range of 8 to 24 that comes
nearest the planned 50,000 cells: synthesis gave 110,640 cells at 16 contexts
and 85,460 at 8 (first synthesis), and 87,181 cells (10,883 um2) at 8 for the
frozen RTL. Each context costs about 3,150 cells against the plan's 900.

## RTL freeze

The RTL is frozen at commit ed78b81 (the last change to `rtl/`). Its synthesis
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
fault-detection test, constraints for func, mbist and shift, and the flow from
synthesis through global routing with scan, clock trees and hold repair. The
detailed-route and final-view scripts exist, but they have not yet run to
completion on the design. GDS streaming has only been tried on the placed
database.

Open: detailed routing, the final database, netlist, SPEF and GDS, the whole
sign-off run in every mode (`make signoff`), static IR drop, the project's
checks on the final netlist, the hand-off views (`make handoff`), and timing.
On global-route parasitics the worst setup paths run from the line buffers'
read select to near_axi_wdata and the near write entries, through nets that
the global router takes around the line buffers, where only M6 runs east to
west over the macros (run record 09). The floorplan now opens a channel of
52 rows through the line buffers, which cut the placed overflow from 138 to
110 tracks but has not yet been routed. The global-route stage now repairs on
its own parasitics, but that repair has not run to its end: it took 25
minutes for slew alone on run 09, and its setup pass did not finish. The
ECO stage (`make eco`, repair and incremental routing on the routed
database) is written but not yet part of the chain, and has not run to its
end. Every open sign-off item stands with its figure in `signoff/pending`.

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
| `make eco` | timing repair and incremental routing on the routed database (`build/flow/6_eco.odb`) |
| `make signoff` | the whole flow, `signoff run signoff/lme_slice.toml` and the project's checks on the final views |
| `make checks` | the project's own checks (SLVT share, gated flops, four-state reset, scan shift, idle power, utilization) |
| `make bad-inputs` | each project check on a faulty copy of its input, which it must fail (`tests/checks/run.sh`) |
| `make handoff` | the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC, GDS) in `build/handoff/` |
| `make model` | the Murphi models (outside CI) |

`build/` is where every result goes; it may be a link to a larger disk.
Run records are in `runs/`.
