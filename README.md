# Mackerel-BBV: back-to-back Bhabha veto

The back-to-back Bhabha veto subsystem of a calorimeter trigger ASIC in IHP
SG13G2 at 133.3 MHz. It reads all 576 trigger cells (12 theta rows by 48 phi
columns) every 72 cycles on four sector links, finds and sorts clusters in
four hardened sector partitions (`bbv_sector`), tests every cross-sector pair
of clusters for a back-to-back topology in the top (`bbv_top`), and drives a
prescaled veto word and a cluster summary. It has 18 SRAMs with March C-
MBIST, 20 scan chains and a request/acknowledge register port on its own
clock.

![bbv_top placed on the 1.5 floorplan](runs/bbv_top_placed.png)

The top's floorplan was redone so that the die is 1.5 times as tall as it
is wide (1,835.52 x 2,753.52 um): the sectors are stacked on the west, the
buses come down an east strip, and the top's logic lies in a band south of
the stack (`doc/spec.rst`, Floorplan; `runs/2026-12-22-top-outline.rst`).
The picture above is the top placed on this floorplan at 410fb24. The
earlier top, 1.04 times as tall as wide, was signed off at 6ec81a8
(`runs/bbv_top_routed.png`). The sector was rebuilt on the changed RTL
and budgets and is signed off again at 74291b8. The top is placed on the new
floorplan but not yet routed, so it is not signed off. Figures below name the build they come from.

| target | specification | measured | run |
|---|---|---|---|
| maps judged | one every 72 cycles | 72.0 cycles a map | bench `workload` |
| latency, last link word to veto | at most 33 cycles | 30 cycles | bench, every run |
| MBIST, all 18 instances | at most 6,000 cycles | 5,154 cycles, 18 of 18 pass, also on the routed netlists of both levels | bench `mbist`; `runs/memory_test_report.rst`, `tb/gls` at 6ec81a8 |
| size | about 82,000 cells, 18 SRAMs | 82,923 cells after synthesis (4 x 8,751 + 47,919), 18 SRAMs; 12,039 placed a sector | `runs/2026-12-21-first-synthesis.rst`, sector sign-off |
| `bbv_sector` setup, all modes, slow corner, max RC | no violation | +0.041 ns (func, mbist); +25.9 ns (shift) | sector sign-off, build of 410fb24 |
| `bbv_sector` hold, all modes, fast corner, min RC | no violation | +0.052 ns | sector sign-off, build of 410fb24 |
| `bbv_sector` DRC, LVS, antennas, slew | clean | clean; the strict antenna deck lists 3 nets at 205 to 219, none above 220 | sector sign-off and `make antenna-strict`, build of 410fb24 (`runs/2026-12-22-sector-rebuild.rst`) |
| `bbv_sector` static IR drop | 2% (sector's share of 3%) | 0.16% | sector sign-off, build of 410fb24 |
| `bbv_sector` clock | tree built, ports near the mean | latency 1.48 ns, skew 0.18 ns, port skew 0.15 ns | sector sign-off, build of 410fb24 |
| `bbv_top` setup, slow corner, max RC | no violation | +0.064 ns in func and mbist (pair tests); +8.22 ns in shift | top sign-off, 6ec81a8 (earlier floorplan) |
| `bbv_top` hold, fast corner, min RC | no violation | +0.052 ns in shift (register port to snapshot read data); +0.072 ns in func and mbist | top sign-off, 6ec81a8 (earlier floorplan) |
| `bbv_top` slew, capacitance, fanout | Liberty limits, fanout 8 | pass | top sign-off, 6ec81a8 (earlier floorplan) |
| `bbv_top` routing, antennas, equivalence, crossings | clean | router markers 0, antennas clean, equiv and rtl pass, crossings pass | top sign-off, 6ec81a8 (earlier floorplan) |
| `bbv_top` DRC, LVS | clean | clean | top sign-off, 6ec81a8 (earlier floorplan) |
| `bbv_top` static IR drop | 1% (top's share of 3%) | 0.28% on VDD, 0.25% on VSS; 0.456% with the sector's 0.172% of the 3% (`make check-ir-split`) | top sign-off, 6ec81a8 (earlier floorplan) |
| flat timing across both levels, three modes | no violation | setup +0.064 ns (func, mbist), hold +0.009 ns (every mode, fast, on `scan_in[16]`); across the sector boundary setup +0.178 ns, hold +0.024 ns | `runs/2026-12-22-clean-rebuild.rst` |
| top clock at the sectors | sector registers at the top's mean | 0.30 to 0.45 ns early at the slow corner in flat timing, inside the 0.5 ns allowed | flat timing, 6ec81a8 |
| partition starting utilization | 54% | 54.0% | sector floorplan |
| outline | about 1.5 times as tall as wide | 1,835.52 x 2,753.52 um, 1.500 (5.054 mm2, goal 4.5 mm2 not met) | top floorplan, 939e279 |
| channels between partitions | at most 40 um | 30 um | top floorplan |
| scan chains | 4 a partition and 4 at the top, within 10% | 20 chains of 502 to 504 flops (0.4%), shifted on the routed netlists of both levels | `tb/gls`, 6ec81a8 |
| coverage | 90% of lines and branches | top 99.3% lines, 99.1% branches; sector 99.5%, 99.0% | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 86.7%, 75%; sector 90%, 95% | `runs/2026-12-21-mutants.rst` |

## Status

Closed: specification, interface and design review (`doc/`, with a review
of the 1.5 floorplan, rows 19 to 28); reference model and generated cases;
the RTL of both levels at full size with `CLUSTERS_PER_SECTOR` = 4, frozen,
with `port_running` and `row_mod3`'s unreachable arm removed (`doc/spec.rst`,
RTL freeze); the self-checking bench (eleven runs) with coverage and mutants
above their bars at both levels on that RTL; constraints per mode and level;
the sector rebuilt and signed off again with its control inputs' minimum at
0.08 ns; the flow from synthesis to GDS at both levels; the hand-off views
with standalone SDC and their check, the budgets table, the outline check
and the strict antenna deck, each shown failing on a broken input; CI on the
placed sector's views.

Open:
- the top on the 1.5 floorplan is not routed, so it is not signed off. Its
  build at 410fb24 reached detailed routing (global route 567 overflows,
  worst register path -0.58 ns by the flow's estimate before the ECO
  rounds). Routing was stopped after eight rounds at 3,054 markers, most of
  them shorts at the south-east corner of `u_sector3`, where the cluster
  buses turn west into the band (`runs/2026-12-22-top-outline.rst`). The
  floorplan now keeps the band's top under that corner free of cells, which
  took the corner's global-route overflow from 188 to 25. Its full build
  (44978c7) reached global routing with 401 overflows, 27 at the corner and
  most of the rest above the snapshot SRAMs' pins, and is not yet routed;
- the die area: 5.054 mm2 against the goal of 4.5 mm2 (`signoff/pending`);
  at the goal the strip and the band cannot carry the top's wires and cells;
- flat timing, the IR split, the gate-level runs, the hand-off of the top
  and the strict antenna deck on the top wait for the routed top;
- `make signoff` has not been run as one command;
- the top's floorplan check in CI no longer sees the pins, which the top
  places in global placement; they are checked on the placed database.

## Using it

Tools: the machine's `signoff` command (the project's sign-off: only its
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with its built-in slang front end, Verilator 5, Icarus
Verilog, KLayout, Python 3.11, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It compares the locked limits, runs the model's unit tests, checks that the
committed cases are what the generator writes, and runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels (coverage since the RTL
freeze). Beside that it takes `bbv_sector` through detailed placement with
the flow checks and `signoff run --early`, and writes the sector's LEF and
Liberty views from its placed database into `build/bbv_sector/abstract_placed/`
(`make abstract-placed-bbv_sector`). The top is synthesized on these views,
its floorplan is checked, and `signoff run --early` runs on its netlist with
the same views. The placed views have ideal clocks and placement parasitics,
so their timing is an estimate and they serve only these checks. CI does not
route the sector, and every sign-off build reads the routed sector's views
in `build/bbv_sector/abstract/`. A dry run on a clean clone with an empty
HOME took 5.5 minutes, most of it in the top's mutant runs.

`make signoff` builds both levels from their sources to GDS, writes the
hand-off views and checks their constraints, tables the sector's budgets,
runs the whole sign-off on each level, then flat timing across both levels,
the IR sum, the scan shift simulation, the four-state simulation, the MBIST
run on the final netlists, the memory-test report, the outline check and the
strict antenna deck. Every step runs, and any failure fails the whole. It
runs outside CI.

Other targets, per level (`bbv_sector`, `bbv_top`): `place-`, `cts-`,
`route-`, `final-` (database, netlist, SPEF and GDS), `abstract-` (LEF and
Liberty a corner, each corner in a session of its own), `handoff-` (the
level's views in `build/handoff/LEVEL/`: GDS, LEF, Liberty at slow, fast and
typical, netlist, SPEF at max and min RC, and an SDC for each mode written by
the timer), `signoff-` (a whole sign-off run, recorded). Across levels:
`check-handoff-sdc` (reads each hand-off SDC in a plain OpenSTA session with
the hand-off netlist and fails on any message), `budgets` (the sector's port
budgets in each mode in `build/handoff/bbv_sector.budgets.rst`; fails on a
port without one), `flat-timing`, `check-ir-split`, `scan-sim`, `four-state`,
`mbist-gls`, `memory-report`, `check-outline` (the top's height over width
from its final database, failing outside 1.4 to 1.6), `antenna-strict` (a
run-time copy of the kit's antenna deck that credits a diode to a layer only
where that layer or a lower one joins it; each marker is traced to its net,
ratios of 200 to 220 are listed and any above fails). Each project check has
a `-negative` target that shows it failing on a broken input
(`gls-negative`, `check-handoff-negative`, `check-outline-negative`,
`antenna-strict-negative`). Also `cases` (rewrites `tests/cases/` from the
model), `wire-rc-bbv_top` (refits the top's wire capacitance a layer from
its routed database into `flow/bbv_top/wire_rc.tcl`), and `image-LEVEL`,
`image-routed-LEVEL` (the pictures under `runs/`).

## Where things are

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), pins and registers (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module a file; `bbv_pkg.sv` sets `CLUSTERS_PER_SECTOR` |
| `model/` | reference model and the generator of the bench cases |
| `tb/`, `tests/cases/` | self-checking top-level bench, its SRAM models with fault injection, generated cases; `tb/gls/` gate-level scan, four-state and MBIST runs |
| `flow/` | ORFS settings per level, constraints per mode and level, our own OpenROAD stages, checks and flat timing |
| `signoff/` | sign-off configurations, the specification's locked limits, `pending` |
| `runs/` | run table, run records, layout pictures, report excerpts, `signoff.csv` |
