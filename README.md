# Mackerel-BBV: back-to-back Bhabha veto

The back-to-back Bhabha veto subsystem of a calorimeter trigger ASIC in IHP
SG13G2 at 133.3 MHz. It reads all 576 trigger cells (12 theta rows by 48 phi
columns) every 72 cycles on four sector links, finds and sorts clusters in
four hardened sector partitions (`bbv_sector`), tests every cross-sector pair
of clusters for a back-to-back topology in the top (`bbv_top`), and drives a
prescaled veto word and a cluster summary. It has 18 SRAMs with March C-
MBIST, 20 scan chains and a request/acknowledge register port on its own
clock.

![bbv_top routed on the 1.5 floorplan](runs/bbv_top_routed.png)

The die is 1.5 times as tall as it is wide (1,835.52 x 2,753.52 um): the
sectors are stacked on the west, the cluster buses come down an east strip,
and the top's logic lies in a band south of the stack (`doc/spec.rst`,
Floorplan). The picture is the routed top of the clean build of a9180de.

**Not signed off.** The clean build of a9180de (`make signoff` run as one
command from a clean checkout, `runs/2026-12-23-clean-build.rst`) gives
SIGNOFF PASS on `bbv_sector`, also with `--release`. On `bbv_top` it
ends in SIGNOFF FAIL with 27 checks passing and DRC and LVS clean: one
output misses setup by 0.049 ns, one pin's slew is 17 ps over its limit,
and the area goal is not met. Flat timing across the levels now has the
sectors' clocks on the top's mean, and misses hold by 0.015 ns on one
endpoint at the fast corner. Every figure in the table comes from that
build unless its last column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| maps judged | one every 72 cycles | 72.0 cycles a map | bench `workload` |
| latency, last link word to veto | at most 33 cycles | 30 cycles | bench, every run |
| MBIST, all 18 instances | at most 6,000 cycles | 5,154 cycles, 18 of 18 pass, also on the routed netlists of both levels; the memory-test report is unchanged | bench `mbist`; `make mbist-gls memory-report` |
| size | about 82,000 cells, 18 SRAMs | 82,923 cells after synthesis (4 x 8,751 + 47,919), 18 SRAMs; 12,039 placed a sector | `runs/2026-12-21-first-synthesis.rst`, sector sign-off |
| `bbv_sector` setup, all modes, slow corner, max RC | no violation | +0.041 ns (func, mbist); +25.9 ns (shift) | sector sign-off |
| `bbv_sector` hold, all modes, fast corner, min RC | no violation | +0.052 ns | sector sign-off |
| `bbv_sector` DRC, LVS, antennas, slew | clean | clean (DRC 455 s) | sector sign-off |
| `bbv_sector` static IR drop | 2% (sector's share of 3%) | 0.16% | sector sign-off |
| `bbv_sector` clock | tree built, ports near the mean | latency 1.48 ns, skew 0.18 ns, port skew 0.15 ns | sector sign-off |
| `bbv_top` setup, slow corner, max RC | no violation | **fail** on one endpoint in func and mbist: -0.049 ns, `u_sector2/scan_out[0]` to `scan_out[8]`; shift passes | top sign-off |
| `bbv_top` hold, fast corner, min RC | no violation | +0.063 ns in every mode | top sign-off |
| `bbv_top` slew, capacitance, fanout | Liberty limits, fanout 8 | **fail** on one pin: `_45166_/B1`, 2.524 ns against 2.507 at the slow corner; capacitance and fanout pass | top sign-off |
| `bbv_top` clock tree | slew 150 ps (typical), fanout 8 | pass | top sign-off |
| `bbv_top` routing, antennas, LVS | clean | router markers 0, antennas clean, LVS clean | top sign-off |
| `bbv_top` DRC | clean | clean (the kit's deck, 4,120 s) | top sign-off |
| `bbv_top` clock | tree built | mean latency 3.22 ns at the registers (slow corner), skew 0.81 ns, port skew 0.235 ns | top sign-off |
| `bbv_top` static IR drop | 1% (top's share of 3%) | 0.27% on VDD (3.21 mV), 0.31% on VSS (3.66 mV), fed at the strap ends of `signoff/bbv_top.sources.toml`; 0.468% with the sector's 0.162% (`make check-ir-split`, pass) | top sign-off; `make check-ir-split` |
| flat timing across both levels, three modes | no violation | **fail** on one endpoint: hold -0.015 ns at fast in every mode, `scan_in[13]` to `u_snapshot.u_snap1.rdata[0]`; setup +0.052 ns; sectors' registers -0.109 to +0.001 ns from the top's (0.5 ns allowed) | `make flat-timing` |
| strict antenna deck (no diode credit) | no net above a ratio of 220 | pass: no net above 220; listed between 200 and 220 are the top's `net19325` (200.51 at Metal3) and `u_snapshot.sram_wdata0[62]` (203.55 at Metal3) and, in each of the four sectors, `net3559` (218.88 at Metal3), `net3562` (216.06) and `net3611` (205.36 at Metal4) | `make antenna-strict` |
| outline | about 1.5 times as tall as wide | 1,835.52 x 2,753.52 um, 1.500 (`make check-outline` on the final database); 5.054 mm2, goal 4.5 mm2 not met | `make check-outline` |
| channels between partitions | at most 40 um | 30 um | top floorplan |
| scan chains | 4 a partition and 4 at the top, within 10% | 20 chains of 502 to 503 flops (0.2%), shifted on the routed netlists; the sector's 4 of 394 to 395 | `make scan-sim` |
| four-state after reset | no control output unknown | pass | `make four-state` |
| hand-off views and constraints | every mode's SDC reads cleanly | both levels, three modes each, pass; every sector port has a budget | `make handoff check-handoff-sdc budgets` |
| partition starting utilization | 54% | 54.0% | sector floorplan |
| coverage | 90% of lines and branches | top 99.3% lines, 99.1% branches; sector 99.5%, 99.0% | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 86.7%, 75%; sector 90%, 95% | `runs/2026-12-21-mutants.rst` |

## Release 1.1

Release 1.1 is the clean build of commit a9180de: `make signoff` run as
one command, at the default 8 threads, in a fresh clone with an empty
build folder (`runs/2026-12-23-clean-build.rst`). It took 4 h 11 min, of
which the sector took 8 min to its views, the top 2 h 13 min from there to
GDS, the top's sign-off 68 min (DRC 4,120 s) and the strict antenna deck
23 min. It ended with an error, since the top's sign-off and flat timing
fail; every other step passed. It is released with the design not signed
off, for the reasons under Status. The hand-off views are those of `make
handoff` on this build (`doc/integration.rst`).

Signed off: `bbv_sector` (SIGNOFF PASS, also with `--release`). Met on the
top: hold in all three modes at both corners, setup in shift, DRC, LVS,
routing, antennas, the IR drop and the clock checks, and the project's
outline, scan, four-state, MBIST, memory report, hand-off and IR sum
checks. Open: the items under Status.

To rebuild it, run `make signoff` from a clean checkout with an empty build
folder. The flow is not repeatable from run to run after the tree repair,
so a rebuild gives figures close to, not equal to, these. Release 1.0
(c7cfea5) is recorded in `runs/2026-12-23-release-build.rst`.

The ECO scripts at the head of the tree differ from a9180de, with the fix
for the top's two misses described under Status. That fix was tried on this
build's ECO database in a scratch run only, and no build has been signed
off with it.

## Status

Closed: specification, interface and design review (`doc/`, with a review
of the 1.5 floorplan, rows 19 to 28); reference model and generated cases;
the RTL of both levels at full size with `CLUSTERS_PER_SECTOR` = 4, frozen;
the self-checking bench (eleven runs) with coverage and mutants above their
bars at both levels; constraints per mode and level; the sector, signed off;
the top placed, routed and streamed on the 1.5 floorplan; the sectors'
clock pins aimed at the top's mean and set again after routing; the top's
outline check; the scan shift through all 20 chains, the four-state run and
MBIST with the memory report on the routed netlists; the strict antenna
deck; the hand-off views of both levels with their standalone SDC, which
read cleanly in a plain timer, and the sector's budgets table; `make
signoff` as one command from a clean checkout; CI on the placed sector's
views.

Open:
- top setup on one endpoint, -0.049 ns at `scan_out[8]` from
  `u_sector2/scan_out[0]` in func and mbist. The flow's ECO rounds read the
  constraints before the extraction, so the output budget counted from
  another register than sign-off's, and they timed the path at +0.114 ns;
- top slew on one pin, `_45166_/B1`, 2.524 ns against 2.507 at the slow
  corner. The last ECO stage lists slew misses before its setup rounds,
  which resize cells afterwards;
- flat timing: hold -0.015 ns at the fast corner on one endpoint,
  `scan_in[13]` to `u_snapshot.u_snap1.rdata[0]`. Flat timing counts the
  input budget from a sector register now that the sectors' clocks sit on
  the top's mean (`runs/2026-12-23-clean-build.rst`);
- the die area: 5.054 mm2 against the goal of 4.5 mm2 (`signoff/pending`);
- `signoff run --release` on the top was not run on this build; it would
  fail on the same items;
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
in `build/bbv_sector/abstract/`. A dry run of `.ci/run` at dcd14ed on a
clean clone with an empty HOME passed in 6.2 minutes, most of it in the
top's mutant runs.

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
