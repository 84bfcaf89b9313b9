# Mackerel-BBV: back-to-back Bhabha veto

The back-to-back Bhabha veto subsystem of a calorimeter trigger ASIC in IHP
SG13G2 at 133.3 MHz. It reads all 576 trigger cells (12 theta rows by 48 phi
columns) every 72 cycles on four sector links, finds and sorts clusters in
four hardened sector partitions (`bbv_sector`), tests every cross-sector pair
of clusters for a back-to-back topology in the top (`bbv_top`), and drives a
prescaled veto word and a cluster summary. It has 18 SRAMs with March C-
MBIST, 20 scan chains and a request/acknowledge register port on its own
clock.

![bbv_top routed](runs/bbv_top_routed.png)

Both levels are signed off. From a clean build folder, `make` rebuilt the
sector and the top from their sources to GDS at commit 6ec81a8 (8 threads),
and `signoff run` then ended in SIGNOFF PASS on `bbv_sector` and on
`bbv_top`, whose GDS holds the four sector GDS and the two snapshot SRAMs
(the picture above). Flat timing, the IR split and the gate-level runs
passed on the same build. Figures below come from that build unless a row
names another commit (`runs/2026-12-22-clean-rebuild.rst`).

| target | specification | measured | run |
|---|---|---|---|
| maps judged | one every 72 cycles | 72.0 cycles a map | bench `workload` |
| latency, last link word to veto | at most 33 cycles | 30 cycles | bench, every run |
| MBIST, all 18 instances | at most 6,000 cycles | 5,154 cycles, 18 of 18 pass, also on the routed netlists of both levels | bench `mbist`; `runs/memory_test_report.rst`, `tb/gls` at 6ec81a8 |
| size | about 82,000 cells, 18 SRAMs | 82,923 cells after synthesis (4 x 8,751 + 47,919), 18 SRAMs; 12,039 placed a sector | `runs/2026-12-21-first-synthesis.rst`, sector sign-off |
| `bbv_sector` setup, all modes, slow corner, max RC | no violation | +0.130 ns (func, mbist); +26.3 ns (shift) | sector sign-off, 508ce88 and 6ec81a8 |
| `bbv_sector` hold, all modes, fast corner, min RC | no violation | +0.049 ns | sector sign-off, 508ce88 and 6ec81a8 |
| `bbv_sector` DRC, LVS, antennas, slew | clean | clean | sector sign-off, 508ce88 and 6ec81a8 |
| `bbv_sector` static IR drop | 2% (sector's share of 3%) | 0.17% | sector sign-off, 508ce88 and 6ec81a8 |
| `bbv_sector` clock | tree built, ports near the mean | latency 1.47 ns, skew 0.20 ns, port skew 0.04 ns | sector sign-off, 508ce88 and 6ec81a8 |
| `bbv_top` setup, slow corner, max RC | no violation | +0.064 ns in func and mbist (pair tests); +8.22 ns in shift | top sign-off, 6ec81a8 |
| `bbv_top` hold, fast corner, min RC | no violation | +0.052 ns in shift (register port to snapshot read data); +0.072 ns in func and mbist | top sign-off, 6ec81a8 |
| `bbv_top` slew, capacitance, fanout | Liberty limits, fanout 8 | pass | top sign-off, 6ec81a8 |
| `bbv_top` routing, antennas, equivalence, crossings | clean | router markers 0, antennas clean, equiv and rtl pass, crossings pass | top sign-off, 6ec81a8 |
| `bbv_top` DRC, LVS | clean | clean | top sign-off, 6ec81a8 |
| `bbv_top` static IR drop | 1% (top's share of 3%) | 0.28% on VDD, 0.25% on VSS; 0.456% with the sector's 0.172% of the 3% (`make check-ir-split`) | top sign-off, 6ec81a8 |
| flat timing across both levels, three modes | no violation | setup +0.064 ns (func, mbist), hold +0.009 ns (every mode, fast, on `scan_in[16]`); across the sector boundary setup +0.178 ns, hold +0.024 ns | `runs/2026-12-22-clean-rebuild.rst` |
| top clock at the sectors | sector registers at the top's mean | 0.30 to 0.45 ns early at the slow corner in flat timing, inside the 0.5 ns allowed | flat timing, 6ec81a8 |
| partition starting utilization | 54% | 54.0% | sector floorplan |
| outline | about 1.5 times as tall as wide | 2,193.60 x 2,282.28 um, 1.04 | top floorplan, e4949fe |
| channels between partitions | at most 40 um | 30 um | top floorplan |
| scan chains | 4 a partition and 4 at the top, within 10% | 20 chains of 502 to 504 flops (0.4%), shifted on the routed netlists of both levels | `tb/gls`, 6ec81a8 |
| coverage | 90% of lines and branches | top 99.3% lines, 99.1% branches; sector 99.5%, 99.0% | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 86.7%, 75%; sector 90%, 95% | `runs/2026-12-21-mutants.rst` |

## Status

Closed: specification, interface and design review (`doc/`); reference model
and generated cases; the RTL of both levels at full size with
`CLUSTERS_PER_SECTOR` = 4, frozen (`doc/spec.rst`, RTL freeze); the
self-checking bench (eleven runs) with coverage and mutants above their
bars; constraints per mode and level; the flow from synthesis to GDS at both
levels, with the top's ECO rounds, the hand-off views and `make signoff`;
both levels signed off, with the IR split; flat timing in all three modes at both corners; the scan
shift, four-state and MBIST runs with the memory-test report on the routed
netlists of both levels.

Open (the misses with their figures in `signoff/pending`):
- the outline: 1.04 times as tall as wide, not about 1.5. With the height
  set by the stack no width reaches 1.5 (`doc/design_review.rst`, row 15);
- the kit's antenna deck with diode credit removed, which the sign-off
  command does not run, reports 66 markers on the top (Metal3 to TopMetal2),
  cumulative ratios 200.1 to 246.9 against 200, none counted with a diode;
- two findings that wait for an ECO after the freeze (`doc/spec.rst`).

`make signoff` was not run as one command. Its steps were run one by one on
the rebuilt folder, all but the top's hand-off views.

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
