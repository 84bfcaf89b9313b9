# Mackerel-BBV: back-to-back Bhabha veto

The back-to-back Bhabha veto subsystem of a calorimeter trigger ASIC in IHP
SG13G2 at 133.3 MHz. It reads all 576 trigger cells (12 theta rows by 48 phi
columns) every 72 cycles on four sector links, finds and sorts clusters in
four hardened sector partitions (`bbv_sector`), tests every cross-sector pair
of clusters for a back-to-back topology in the top (`bbv_top`), and drives a
prescaled veto word and a cluster summary. It has 18 SRAMs with March C-
MBIST, 20 scan chains and a request/acknowledge register port on its own
clock.

![bbv_top after detailed placement](runs/bbv_top_placed.png)

Figures are from commit a80a5d0 (placement) and c633c65 (bench and
mutants). Placed timing is at the slow corner with placement parasitics and
ideal clocks, so it is an estimate until the clock tree and routing exist;
the top's figures also rest on the placed sector's views.

| target | specification | measured | run |
|---|---|---|---|
| maps judged | one every 72 cycles | 72.0 cycles a map | bench `workload` |
| latency, last link word to veto | at most 33 cycles | 30 cycles | bench, every run |
| MBIST, all 18 instances | at most 6,000 cycles | 5,154 cycles | bench `mbist` |
| size | about 82,000 cells, 18 SRAMs | 82,923 cells after synthesis (4 x 8,751 + 47,919), 18 SRAMs | `runs/2026-12-21-first-synthesis.rst` |
| core clock, `bbv_sector` placed | 7.5 ns | WNS +0.12 ns, TNS 0 | `runs/2026-12-21-sector-placement.rst` |
| core clock, `bbv_top` placed | 7.5 ns | WNS -0.12 ns, TNS -0.30 ns | `runs/2026-12-21-top-placement.rst` |
| partition starting utilization | 54% | 54.0% (57.4% placed) | sector placement |
| outline | about 1.5 times as tall as wide | 2,008.80 x 2,282.28 um, 1.14 | top placement |
| channels between partitions | at most 40 um | 30 um | top placement |
| scan chains | 4 a partition and 4 at the top, within 10% | 20 chains of 495 to 497 flops | flow check |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 75% | `signoff run --only mutants` |
| setup and hold in all modes, both corners, extracted | no violation | not run | |
| static IR drop | 3% (2% sector, 1% top) | not run | |
| DRC, LVS, antennas | clean | not run | |
| coverage | 90% of lines and branches | not run | |


## Status

The design is not signed off. No level has been routed, and no whole
`signoff run` has been made.

Closed: the specification, interface and design review (`doc/`); the
reference model and the generated cases; the RTL of both levels at full size
with `CLUSTERS_PER_SECTOR` = 4; the self-checking bench (eleven runs, all
passing, with the three figures above); mutants at both levels above their
bars; constraints for func, shift and mbist at both levels, with `signoff run
--early` passing at both; both levels through detailed placement on designed
floorplans within 5% of 7.5 ns; CI.

Open:
- clock trees, routing, GDS, the partition hand-off views from a routed
  sector, and the whole sign-off at both levels in all three modes;
- the outline: the top is 1.14 times as tall as wide, not 1.5, because the
  sectors came out 476 um tall at 54% starting utilization;
- flat timing, the scan shift simulation, the four-state simulation, the
  MBIST run on the routed netlist and the memory-test report;
- coverage, and gate-level simulation;
- four slew violations on `u_snap1`'s `A_BIST_ADDR` pins after placement;
- the top's scan segments ahead of the sector chains are long wires, to be
  shortened by stitching them near each sector's scan pins.

The bench's eleven runs take 2.6 s of simulation together (sign-off's
`rtl_simulation_s`); building the bench with Verilator takes most of the
bench check's 80 s.


## Using it

Tools: the machine's `signoff` command (the project's sign-off: only its
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with its built-in slang front end, Verilator 5, Python
3.11, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It compares the locked limits, runs the model's unit tests, checks that the
committed cases are what the generator writes, runs `signoff run --only
lock,design,bench,mutants` at both levels, takes `bbv_sector` through
synthesis, floorplan, power grid, global placement, scan stitching and
detailed placement with the flow checks, synthesizes the top on the sector's
views and checks its floorplan, and runs `signoff run --early` on the placed
sector and on the top's netlist. It takes about 20 minutes.

Other targets: `make place` (both levels to detailed placement),
`make image-bbv_sector`, `make cases` (rewrites `tests/cases/` from the
model), `make signoff-bbv_sector` and `make signoff-bbv_top` (whole sign-off
runs of one level).

## Where things are

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), pins and registers (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module a file; `bbv_pkg.sv` sets `CLUSTERS_PER_SECTOR` |
| `model/` | reference model and the generator of the bench cases |
| `tb/`, `tests/cases/` | self-checking top-level bench, its SRAM models with fault injection, generated cases |
| `flow/` | ORFS settings per level, constraints per mode and level, our own OpenROAD stages and checks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | run table, run records, layout pictures and report excerpts |
