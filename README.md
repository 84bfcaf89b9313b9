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
Floorplan). The picture is the routed top, built from commit 7b827b8.

**Not signed off.** `bbv_sector` is signed off (SIGNOFF PASS, also with
`--release`). The routed `bbv_top` of 7b827b8 misses setup by 1.06 ns on 25
endpoints in func and mbist at the slow corner, and slew or capacitance on
ten pins, so its sign-off fails. Causes and the next fixes are in
`runs/2026-12-23-top-route.rst` and under Status below. The figures in the
table come from the builds named in its last column. Release 1.0 has not
been cut.

| target | specification | measured | run |
|---|---|---|---|
| maps judged | one every 72 cycles | 72.0 cycles a map | bench `workload` |
| latency, last link word to veto | at most 33 cycles | 30 cycles | bench, every run |
| MBIST, all 18 instances | at most 6,000 cycles | 5,154 cycles, 18 of 18 pass, also on the routed netlists of both levels | bench `mbist`; `make mbist-gls memory-report`, build of 7b827b8 |
| size | about 82,000 cells, 18 SRAMs | 82,923 cells after synthesis (4 x 8,751 + 47,919), 18 SRAMs; 12,039 placed a sector | `runs/2026-12-21-first-synthesis.rst`, sector sign-off |
| `bbv_sector` setup, all modes, slow corner, max RC | no violation | +0.041 ns (func, mbist); +25.9 ns (shift) | sector sign-off, build of 7b827b8 (sector unchanged since 410fb24) |
| `bbv_sector` hold, all modes, fast corner, min RC | no violation | +0.052 ns | sector sign-off, build of 7b827b8 |
| `bbv_sector` DRC, LVS, antennas, slew | clean | clean; the strict antenna deck lists 3 nets at 205 to 219, none above 220 | sector sign-off; `make antenna-strict` at 410fb24 (`runs/2026-12-22-sector-rebuild.rst`) |
| `bbv_sector` static IR drop | 2% (sector's share of 3%) | 0.16% | sector sign-off, build of 7b827b8 |
| `bbv_sector` clock | tree built, ports near the mean | latency 1.48 ns, skew 0.18 ns, port skew 0.15 ns | sector sign-off |
| `bbv_top` setup, slow corner, max RC | no violation | **-1.062 ns** in func and mbist (25 endpoints, from `u_sector3/cfg_ack` to the register read data); +8.37 ns in shift | top sign-off, build of 7b827b8 |
| `bbv_top` hold, fast corner, min RC | no violation | +0.043 ns in shift; +0.088 ns in func and mbist | top sign-off, build of 7b827b8 |
| `bbv_top` slew, capacitance, fanout | Liberty limits, fanout 8 | **fail**: slew on 8 pins (worst `u_snap1` `A_BIST_ADDR[5]`, 0.771 ns against 0.595), 310 and 307 fF on two buffers against 300 | top sign-off, build of 7b827b8 |
| `bbv_top` clock tree | slew 150 ps (typical), fanout 8 | pass | top sign-off, build of 7b827b8 |
| `bbv_top` routing, antennas, LVS | clean | router markers 0, antennas clean, LVS clean | top sign-off, build of 7b827b8 |
| `bbv_top` DRC | clean | clean (the kit's deck, 3,520 s) | top sign-off, build of 7b827b8 |
| `bbv_top` clock | tree built | mean latency 3.20 ns, skew 0.60 ns, port skew 0.20 ns | top sign-off, build of 7b827b8 |
| `bbv_top` static IR drop | 1% (top's share of 3%) | 0.27% on VDD (3.30 mV), 0.28% on VSS (3.32 mV), fed at the 72 and 74 strap ends of `signoff/bbv_top.sources.toml`; 0.439% with the sector's 0.162% (`make check-ir-split`, pass) | top sign-off, build of 7b827b8 |
| flat timing across both levels, three modes | no violation | **fail**: setup -0.900 ns in func and mbist at slow (the `cfg_ack` path); hold -0.022 ns at fast in every mode, from `scan_in[13]` to a top scan flop, whose input budget counts from a `u_sector0` register that the flat tree clocks 0.33 ns before the top's; `u_sector2`'s registers 0.578 ns ahead of the top's at slow, beyond the 0.5 ns allowed | `make flat-timing`, build of 7b827b8 |
| outline | about 1.5 times as tall as wide | 1,835.52 x 2,753.52 um, 1.500 (`make check-outline` on the final database); 5.054 mm2, goal 4.5 mm2 not met | build of 7b827b8 |
| channels between partitions | at most 40 um | 30 um | top floorplan |
| scan chains | 4 a partition and 4 at the top, within 10% | 20 chains of 502 to 503 flops (0.2%), shifted on the routed netlists | `make scan-sim`, build of 7b827b8 |
| four-state after reset | no control output unknown | pass | `make four-state`, build of 7b827b8 |
| partition starting utilization | 54% | 54.0% | sector floorplan |
| coverage | 90% of lines and branches | top 99.3% lines, 99.1% branches; sector 99.5%, 99.0% | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 86.7%, 75%; sector 90%, 95% | `runs/2026-12-21-mutants.rst` |

## Status

Closed: specification, interface and design review (`doc/`, with a review
of the 1.5 floorplan, rows 19 to 28); reference model and generated cases;
the RTL of both levels at full size with `CLUSTERS_PER_SECTOR` = 4, frozen;
the self-checking bench (eleven runs) with coverage and mutants above their
bars at both levels; constraints per mode and level; the sector, signed off
(also with `signoff run --release`); the top placed, routed and streamed on
the 1.5 floorplan with no router marker; the top's outline check; the scan
shift through all 20 chains, the four-state run and MBIST with the memory
report on the routed netlists; the hand-off views of both levels with their
standalone SDC, which read cleanly in a plain timer (`make handoff
check-handoff-sdc`), and the sector's budgets table (`make budgets`); CI on
the placed sector's views.

Open:
- top setup, -1.062 ns. The worst path starts at `u_sector3/cfg_ack`, which
  drives 407 fF because three antenna diodes on its net stayed 1.5 mm away
  when the last ECO stage moved the net's buffer beside the pin. The stage
  now takes such diodes off; on a scratch run of it the worst path became a
  pair test at -0.84 ns (TNS -10.37 to -2.97 ns), not signed off and not yet
  built by `make`. The root fix belongs in the ECO rounds' slow-driver
  buffering, which places a block output's buffer at the block's origin.
  Behind it, the top's clock tree puts registers west of x = 600 um about
  0.35 ns ahead of those east of it, which the pair tests pay for;
- top slew on eight pins and capacitance on two: two `u_snap1` inputs
  (`A_BIST_ADDR[5]` at 0.771 ns against 0.595), the `cfg_ack` net's buffer
  and its three diodes, a cluster input register and one gate, and two
  repair buffers at 307 and 310 fF against 300, all left by the last
  stage's `repair_design`;
- the strict antenna deck on the top fails on one net, `net22212` into
  `u_snap1` `A_BIST_ADDR[4]`, at 240.4 on Metal4 (above 220), and lists
  `net21957` into `u_snap1` `A_DIN[2]` at 205.2 and the sectors' 3 nets
  (12 copies) at 205 to 219. The top's SRAM inputs get no diode, and the
  router's own check credits a driver that only a higher metal joins, so it
  passed them. Diodes beside the top's SRAM inputs at global routing, as the
  sector pins have, are the fix;
- flat timing fails on the same setup path, on the sector clock offset
  (`u_sector2` 0.578 ns ahead of the top's registers at slow, against
  0.5 ns), and by 0.022 ns of hold on `scan_in[13]`, which follows from that
  offset (`make flat-timing`, build of 7b827b8);
- the die area: 5.054 mm2 against the goal of 4.5 mm2 (`signoff/pending`);
- `make signoff` has not been run as one command from a clean checkout.
  `signoff run --release` on the top of 7b827b8 ends in SIGNOFF FAIL with
  29 checks passed and only the open items failing (slack, electrical and
  the area goal); on the sector it ends in SIGNOFF PASS. Release 1.0 waits
  for a top that passes and for that one-command run;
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
in `build/bbv_sector/abstract/`. A dry run of `.ci/run` at 7b827b8 on a
clean clone with an empty HOME took 6.3 minutes, most of it in the top's
mutant runs.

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
