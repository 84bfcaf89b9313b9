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
Floorplan). The picture is the routed top of release 1.3.

**Not signed off.** Release 1.3 is the build of 8eda095
(`runs/2026-12-24-sector-clock-taps.rst`), where the top was laid out again
from its clock tree: the sector clock pins may now share a tap, the ECO's
clock round can move a late pin to an earlier tap and stops on a pin more
than 0.5 ns off, and the views' clock tree paths are measured. `bbv_sector`
gives SIGNOFF PASS; its database came out byte-identical to release 1.2's.
`bbv_top` gives SIGNOFF FAIL on one setup endpoint: `scan_out[2]`, from
`u_sector0`, misses by 0.213 ns in func and mbist at the slow corner, since
the sectors' clocks now arrive 0.22 to 0.42 ns after their targets. All
other checks that judge it pass but the area goal. Flat timing now puts
every sector's registers within 0.5 ns of the top's (+0.213 to +0.417 ns)
and meets setup (+0.057 ns), but misses hold by 0.014 ns at three
`summary_data` outputs at the fast corner. Every figure
in the table comes from release 1.3 unless its last column says otherwise.

Since release 1.3 the ECO's clock round delays the core clock tree behind
the clock input repeater when every sector pin is late on it (0cd5cf3,
`runs/2026-12-24-core-tree-delay.rst`). On the routed top it brought the
pins from 0.22 to 0.42 ns late to between 0.05 ns early and 0.13 ns late.
The top's layout from its ECO stage onwards has not been finished or signed
off with it, so make at the current commit reruns the ECO stages of both
levels (the sector's database comes out byte-identical) and gives a top
that differs from release 1.3's.

| target | specification | measured | run |
|---|---|---|---|
| maps judged | one every 72 cycles | 72.0 cycles a map | bench `workload` |
| latency, last link word to veto | at most 33 cycles | 30 cycles | bench, every run |
| MBIST, all 18 instances | at most 6,000 cycles | 5,154 cycles, 18 of 18 pass, also on the routed netlists of both levels; the memory-test report is unchanged | bench `mbist`; `make mbist-gls memory-report` |
| size | about 82,000 cells, 18 SRAMs | 82,629 cells after synthesis (4 x 8,700 + 47,829), 18 SRAMs; 11,943 placed a sector | sign-off of each level |
| `bbv_sector` setup, all modes, slow corner, max RC | no violation | +0.041 ns (func, mbist); +25.9 ns (shift) | sector sign-off |
| `bbv_sector` hold, all modes, fast corner, min RC | no violation | +0.052 ns | sector sign-off |
| `bbv_sector` DRC, LVS, antennas, slew | clean | clean (DRC 547 s) | sector sign-off |
| `bbv_sector` static IR drop | 2% (sector's share of 3%) | 0.16% | sector sign-off |
| `bbv_sector` clock | tree built, ports near the mean | latency 1.48 ns, skew 0.18 ns, port skew 0.15 ns | sector sign-off |
| `bbv_top` setup, slow corner, max RC | no violation | **fail**: -0.213 ns at `scan_out[2]` from `u_sector0` (func, mbist), the only endpoint; +7.91 ns (shift) | top sign-off |
| `bbv_top` hold, fast corner, min RC | no violation | +0.060 ns (func, mbist); +0.052 ns (shift) | top sign-off |
| `bbv_top` slew, capacitance, fanout | Liberty limits, fanout 8 | pass | top sign-off |
| `bbv_top` clock tree | slew 150 ps (typical), fanout 8 | pass | top sign-off |
| `bbv_top` routing, antennas, LVS | clean | router markers 0, antennas clean, LVS clean | top sign-off |
| `bbv_top` DRC | clean | clean (the kit's deck, 3,375 s) | top sign-off |
| `bbv_top` clock | tree built | mean latency 2.47 ns at the registers (slow corner), skew 0.21 ns, port skew 0.070 ns | top sign-off |
| `bbv_top` static IR drop | 1% (top's share of 3%) | 0.27% on VDD, 0.28% on VSS (3.38 mV), fed at the strap ends of `signoff/bbv_top.sources.toml`; 0.444% with the sector's 0.162% (`make check-ir-split`, pass) | top sign-off; `make check-ir-split` |
| flat timing across both levels, three modes | no violation | **fail** on hold: -0.014 ns at `summary_data` outputs at the fast corner; sector clock offsets pass, +0.213 to +0.417 ns slow and +0.219 to +0.364 ns fast (0.5 ns allowed); setup +0.057 ns | `make flat-timing` |
| strict antenna deck (no diode credit) | no net above a ratio of 220 | pass: no net above 220; listed between 200 and 220 are, in each of the four sectors, `net3559` (218.88 at Metal3), `net3562` (216.06) and `net3611` (205.36 at Metal4), and at the top `net19082` (200.92) and `u_regs.written[11]` (200.28) | `make antenna-strict` |
| outline | about 1.5 times as tall as wide | 1,835.52 x 2,753.52 um, 1.500 (`make check-outline` on the final database); 5.054 mm2, goal 4.5 mm2 not met | `make check-outline` |
| channels between partitions | at most 40 um | 30 um | top floorplan |
| scan chains | 4 a partition and 4 at the top, within 10% | 20 chains of 502 to 507 flops (1.0%), shifted on the routed netlists; the sector's 4 of 394 to 395 | `make scan-sim` |
| four-state after reset | no control output unknown | pass | `make four-state` |
| hand-off views and constraints | every mode's SDC reads cleanly | both levels, three modes each, pass; every sector port has a budget; every view's clock tree paths ordered (`make check-views`) | `make handoff check-handoff-sdc check-views budgets` |
| partition starting utilization | 54% | 54.0% | sector floorplan |
| coverage | 90% of lines and branches | top 99.5% lines, 99.3% branches; sector 99.8%, 99.5% | sign-off of each level |
| mutants | 85% of 30, 70% of 20 in control | top 90%, 75%; sector 90%, 95% | sign-off of each level |

## Release 1.3

Release 1.3 is the build of 8eda095, in the working checkout at the default
8 threads, on the build folder of release 1.2: make reran what the flow's
changes touched, the sector from its clock tree (its database and views
came out byte-identical) and the top from its clock tree. The top's
stages from its clock tree to GDS ran for 2 h 24 min: 57 minutes of
detailed routing, 40 of ECO rounds and 37 of the last ECO stage, which ran
a second time after a first run was stopped by an edit of its script
(`runs/2026-12-24-sector-clock-taps.rst`).
The steps of `make signoff` ran as separate targets, not as one command.
Of the commits after 8eda095, b0dd6ab and 02ca6ff change a comment of
`abstract.tcl`, documents and the pending list, and 0cd5cf3 changes the ECO
scripts, which changes the top from its ECO stage onwards. The
hand-off views are those of `make handoff` on this build
(`doc/integration.rst`).

Signed off: `bbv_sector` (SIGNOFF PASS). Met on the top: every check of its
sign-off but one setup endpoint and the area goal, and the project's
outline, scan, four-state, MBIST, memory report, hand-off, views, IR sum and
strict antenna checks. Open: the items under Status. Release 1.2 (40f1ffa)
is recorded in `runs/2026-12-24-top-rebuild.rst`, release 1.1 (a9180de) in
`runs/2026-12-23-clean-build.rst` and release 1.0 (c7cfea5) in
`runs/2026-12-23-release-build.rst`. No ECO script or patch is kept for an
earlier layout: the mends of this release are in the flow, and the top was
laid out again from its clock tree.

## Status

Closed: specification, interface and design review (`doc/`, with the
review of the register port's mends, rows 29 to 33); reference model and
generated cases; the RTL of both levels at full size with
`CLUSTERS_PER_SECTOR` = 4, frozen (sector 4687e38, top 40f1ffa); the
self-checking bench (eleven runs) with coverage and mutants above their
bars at both levels, and the register port's own bench (`make
reg-port-check`); constraints per mode and level; the sector, signed off;
the top's outline check; the scan shift through all 20 chains, the
four-state run and MBIST with the memory report on the routed netlists; the
strict antenna deck; the hand-off views of both levels with their
standalone SDC, which read cleanly in a plain timer, their clock tree paths
(`make check-views`), and the sector's budgets table; the sector clock
pins' offset from the top's registers, which the flow now checks in its
last ECO stage; CI on the placed sector's views.

Open:
- top setup: `u_sector0/scan_out[2]` to `scan_out[2]` misses by 0.213 ns
  in func and mbist at the slow corner in release 1.3, because all four
  sector clock pins reach their targets 0.22 to 0.42 ns late on the clock
  input repeater. The clock round now delays the core tree behind the
  repeater (0cd5cf3); the top's ECO stage, the stages after it and its
  sign-off are still to run on that layout (`signoff/pending`);
- flat timing: hold -0.014 ns at the fast corner at three `summary_data`
  output ports (TNS -0.051 ns), where the top's own sign-off meets hold;
  not traced (`signoff/pending`);
- the die area: 5.054 mm2 against the goal of 4.5 mm2 (`signoff/pending`);
- `signoff run --release` on the top fails on these, since nothing may be
  open at a release;
- in test mode, a register-port reset shorter than one `clk` cycle can
  pass an abandoned access's acknowledge to the next access (design review
  row 32); the interface requires a longer reset there;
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
committed cases are what the generator writes, runs the register port's own
bench (`make reg-port-check`, which asserts that no input of the port's
state machine changes between port clock edges, and fails on a missing tool
or log and on a time-out), and runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels (coverage since the RTL
freeze). Beside that it takes `bbv_sector` through detailed placement with
the flow checks and `signoff run --early`, and writes the sector's LEF and
Liberty views from its placed database into `build/bbv_sector/abstract_placed/`
(`make abstract-placed-bbv_sector`). The top is synthesized on these views,
its floorplan is checked, and `signoff run --early` runs on its netlist with
the same views. The placed views have ideal clocks and placement parasitics,
so their timing is an estimate and they serve only these checks. CI does not
route the sector, and every sign-off build reads the routed sector's views
in `build/bbv_sector/abstract/`. A dry run of `.ci/run` at b0dd6ab on a
clean clone with an empty HOME passed in 8.1 minutes, most of it in the
top's mutant runs.

`make signoff` builds both levels from their sources to GDS, writes the
hand-off views and checks their constraints and clock tree paths, tables
the sector's budgets,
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
the hand-off netlist and fails on any message), `check-views` (each
hand-off Liberty view carries both clock tree paths on `clk`, the shortest
no longer than the longest), `budgets` (the sector's port
budgets in each mode in `build/handoff/bbv_sector.budgets.rst`; fails on a
port without one), `flat-timing`, `check-ir-split`, `scan-sim`, `four-state`,
`mbist-gls`, `memory-report`, `check-outline` (the top's height over width
from its final database, failing outside 1.4 to 1.6), `antenna-strict` (a
run-time copy of the kit's antenna deck that credits a diode to a layer only
where that layer or a lower one joins it; each marker is traced to its net,
ratios of 200 to 220 are listed and any above fails). Each project check has
a `-negative` target that shows it failing on a broken input
(`gls-negative`, `check-handoff-negative`, `check-views-negative`,
`check-outline-negative`, `antenna-strict-negative`). Also `cases` (rewrites `tests/cases/` from the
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
