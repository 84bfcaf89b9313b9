Runs
====

Placed figures are at the slow corner (1.08 V, 125 C) with placement
parasitics and ideal clocks, 5% derates and 225 ps setup uncertainty.
Figures after the clock tree use propagated clocks; sign-off figures are the
worst over func, shift and mbist, setup at the slow corner with maximum RC
and hold at the fast corner with minimum RC. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, N = 3
     - 351289f
     - both
     - synthesis
     -
     -
     -
     -
     -
     -
     - ``2026-12-21-first-synthesis.rst``
   * - sector placement
     - ca38826
     - ``bbv_sector``
     - detailed placement
     - +0.12
     - 0.00
     - not run
     - not run
     - not run
     - 1,495.68 x 476.28
     - ``2026-12-21-sector-placement.rst``
   * - top, first placement at N = 4
     - RTL 351289f, flow before 5210371
     - ``bbv_top``
     - detailed placement
     - -13.77
     - -2954.2
     - not run
     - not run
     - not run
     -
     - ``2026-12-21-top-placement.rst``
   * - top, no blockages
     - ca38826
     - ``bbv_top``
     - timing repair, stopped
     - -8.86
     - -1348.1
     - not run
     - not run
     - not run
     - 2,008.80 x 2,282.28
     - ``2026-12-21-top-placement.rst``
   * - top placement
     - a80a5d0
     - ``bbv_top``
     - detailed placement
     - -0.12
     - -0.30
     - not run
     - not run
     - not run
     - 2,008.80 x 2,282.28
     - ``2026-12-21-top-placement.rst``
   * - sector, first route and sign-off
     - flow before a65d0be
     - ``bbv_sector``
     - sign-off
     - -0.108
     - -0.108
     - +0.004
     - 0
     - 0
     - 1,495.68 x 476.28
     - ``2026-12-21-sector-route.rst``
   * - sector, repair margins
     - a65d0be
     - ``bbv_sector``
     - sign-off
     - +0.130
     - 0.00
     - +0.049
     - 0
     - 0
     - 1,495.68 x 476.28
     - ``2026-12-21-sector-route.rst``
   * - sector, ECO stage (SIGNOFF PASS)
     - 508ce88
     - ``bbv_sector``
     - sign-off
     - +0.130
     - 0.00
     - +0.049
     - 0
     - 0
     - 1,495.68 x 476.28
     - ``2026-12-21-sector-route.rst``
   * - top, stock balancing of the sector clocks
     - flow before a65d0be
     - ``bbv_top``
     - clock tree, repair stopped
     - -3.21
     - -380.4
     - not run
     - not run
     - not run
     - 2,008.80 x 2,282.28
     - ``2026-12-21-top-clock-tree.rst``
   * - top, own sector clock taps, logger pipelined
     - 0052fa6
     - ``bbv_top``
     - clock tree and repair
     - -0.04
     - -1.66
     - +0.10
     - not run
     - not run
     - 2,023.20 x 2,282.28
     - ``2026-12-21-top-clock-tree.rst``
   * - top, global route, clock nets on the default rule
     - c60b2da
     - ``bbv_top``
     - global route, overflow allowed
     - -2.93
     -
     -
     - 73,324
     - not run
     - 2,023.20 x 2,282.28
     - ``2026-12-21-top-route.rst``
   * - top, adjustments 0.3, 0.3, 0.1 (experiment)
     - c60b2da, scratch script
     - ``bbv_top``
     - global route, overflow allowed
     -
     -
     -
     - 10,125
     - not run
     - 2,023.20 x 2,282.28
     - ``2026-12-21-top-route.rst``
   * - top, starting utilization 0.30 (experiment)
     - c60b2da, make variable
     - ``bbv_top``
     - global route, overflow allowed
     - -0.37 (after the tree)
     - -20.8
     - +0.10
     - 10,614
     - not run
     - 2,193.60 x 2,282.28
     - ``2026-12-21-top-route.rst``
   * - top, start 0.30 and adjustments 0.3, 0.3, 0.1
     - c60b2da, scratch script; in the flow from e4949fe
     - ``bbv_top``
     - global route; antenna repair stopped (GRT-0232)
     - -0.49 (before repair)
     -
     - -0.03 (before repair)
     - 2
     - not run
     - 2,193.60 x 2,282.28
     - ``2026-12-21-top-route.rst``
   * - top, wider strip, detailed route stopped
     - 797c3c1 (placement from the same settings)
     - ``bbv_top``
     - detailed route, round 3 of 64, stopped
     - +0.09 (global route)
     - 0.00
     - +0.03 (global route)
     - 2
     - 25,168 router markers
     - 2,193.60 x 2,282.28
     - ``2026-12-21-top-route.rst``
   * - top, placement density 0.50 (experiment)
     - 9c5f196, make variable
     - ``bbv_top``
     - global route, router alone
     - -0.39 (after the tree)
     - -24.7
     - +0.10
     - 299 (adjustments 0.3, 0.3, 0.1)
     - not run
     - 2,193.60 x 2,282.28
     - ``2026-12-22-top-detailed-route.rst``
   * - top, adjustments 0.5, 0.4, 0.1
     - 9c5f196, make variable; in the flow from c215d69
     - ``bbv_top``
     - detailed route, round 3, stopped
     - -0.18 (global route)
     - -0.39
     - +0.10 (global route)
     - 242
     - 12,497 router markers
     - 2,193.60 x 2,282.28
     - ``2026-12-22-top-detailed-route.rst``
   * - top, walk-ordered scan segments
     - c215d69
     - ``bbv_top``
     - detailed route, clean
     - +0.15 (global route)
     - 0.00
     - +0.07 (global route)
     - 0
     - 0 router markers, 0 antenna nets
     - 2,193.60 x 2,282.28
     - ``2026-12-22-top-detailed-route.rst``
   * - top, ECO with electrical repair and locked legalization
     - b64e218
     - ``bbv_top``
     - sign-off, stopped after timing
     - -4.97 (sign-off)
     - -185.1
     - -1.401 (shift, slow)
     - 0
     - 20 antenna nets
     - 2,193.60 x 2,282.28
     - ``2026-12-22-top-detailed-route.rst``
   * - top, routed, ECO repairs skipped (sign-off)
     - cf808f5
     - ``bbv_top``
     - sign-off, all but DRC
     - -1.125 (sign-off, func)
     - -33.12
     - -1.391 (shift, slow)
     - 0
     - LVS clean; DRC not finished
     - 2,193.60 x 2,282.28
     - ``2026-12-22-top-detailed-route.rst``
   * - flat, routed top and sectors
     - cf808f5
     - both
     - flat timing, six sessions
     - -1.127 (func, slow)
     - -33.14
     - -1.445 (shift, slow)
     -
     -
     -
     - ``2026-12-22-flat-timing.rst``
   * - top, fitted wire model, shortened test clock string
     - aa50575 (ECO with hold rounds only)
     - ``bbv_top``
     - sign-off, all but DRC
     - -0.229 (sign-off, func)
     - -0.33
     - +0.052 (shift, fast)
     - 0
     - LVS clean; DRC stopped for the run below
     - 2,193.60 x 2,282.28
     - ``2026-12-22-top-wire-model-and-test-clock.rst``
   * - top, setup ECO round
     - f37ca8a
     - ``bbv_top``
     - sign-off
     - +0.064 (sign-off, func)
     - 0.00
     - +0.052 (shift, fast)
     - 0
     - LVS clean; DRC not finished
     - 2,193.60 x 2,282.28
     - ``2026-12-22-top-wire-model-and-test-clock.rst``
   * - clean rebuild, sign-off
     - 6ec81a8
     - ``bbv_top``
     - GDS, SIGNOFF PASS
     - +0.064
     - 0.00
     - +0.052 (shift, fast)
     - 0
     - 0 (LVS and DRC clean)
     - 2,193.60 x 2,282.28
     - ``2026-12-22-clean-rebuild.rst``
   * - sector rebuilt on the changed RTL and budgets
     - 74291b8 (ECO antenna rounds b1d7921)
     - ``bbv_sector``
     - GDS, SIGNOFF PASS
     - +0.041
     - 0.00
     - +0.052 (fast)
     - 0
     - 0 (LVS and DRC clean)
     - 1,495.68 x 476.28
     - ``2026-12-22-sector-rebuild.rst``
   * - top outline attempts A1, C, A3, B3, B4
     - 939e279 (arrangements in the record)
     - ``bbv_top``
     - global route of the detailed placement
     - -0.21 to -1.15 (placed)
     -
     - not run
     - 157,746 (A1), 109,260 (C), 27,675 (A3), 580 (B3), 629 (B4)
     - not run
     - 1,728.00 x 2,592.24 to 1,835.52 x 2,753.52
     - ``2026-12-22-top-outline.rst``
   * - top on the 1.5 floorplan, full build
     - 410fb24
     - ``bbv_top``
     - detailed routing, stopped after 8 rounds
     - -0.58 (global route, register paths)
     - -169.7 (flow, ``scan_en`` free)
     - -0.10 (flow)
     - 567
     - 3,054 router markers
     - 1,835.52 x 2,753.52
     - ``2026-12-22-top-outline.rst``
   * - top with room for the turn, full build
     - 44978c7
     - ``bbv_top``
     - global route, stopped by the session's end
     - -0.49 (after the tree)
     - -40.5 (flow, ``scan_en`` free)
     - +0.10 (flow)
     - 401
     - not run
     - 1,835.52 x 2,753.52
     - ``2026-12-22-top-outline.rst``
   * - top, global-route adjustments judged on the tree-repaired database
     - 44978c7 database, Metal3 0.4 and 0.3
     - ``bbv_top``
     - global route
     - -1.87, -1.91 (flow, ``scan_en`` free)
     -
     - not run
     - 395 (0.4), 103 (0.3)
     - not run
     - 1,835.52 x 2,753.52
     - ``2026-12-23-top-route.rst``
   * - top, registers facing the upper sectors held at the strip's foot
     - 9ab8a9e with a floorplan change, dropped
     - ``bbv_top``
     - tree repair, stopped
     - -1.10 (after the tree)
     - -7.40
     - +0.10 (flow)
     - not run
     - not run
     - 1,835.52 x 2,753.52
     - ``2026-12-23-top-route.rst``
   * - top routed, full build
     - 1d23569
     - ``bbv_top``
     - sign-off, stopped before DRC
     - -0.830 (func, mbist)
     - -4.62
     - pass
     - 96
     - 0 router markers
     - 1,835.52 x 2,753.52
     - ``2026-12-23-top-route.rst``
   * - top with the last ECO stage
     - 7b827b8
     - ``bbv_top``
     - sign-off
     - -1.062 (func, mbist)
     - -10.37
     - pass
     - 96
     - 0 router markers; sign-off DRC in the record
     - 1,835.52 x 2,753.52
     - ``2026-12-23-top-route.rst``

   * - top, last ECO stage with routed edits and two setup rounds
     - 6240ee6
     - ``bbv_top``
     - sign-off, stopped before DRC
     - setup met
     - 0.00
     - pass
     - 96
     - 0 router markers
     - 1,835.52 x 2,753.52
     - ``2026-12-23-top-eco-fix.rst``
   * - top, repair_design on estimates and strings of buffers
     - 7562147
     - ``bbv_top``
     - sign-off, stopped before DRC
     - +0.051 (func, mbist)
     - 0.00
     - +0.063
     - 96
     - 0 router markers
     - 1,835.52 x 2,753.52
     - ``2026-12-23-top-eco-fix.rst``
   * - release build, clean checkout
     - c7cfea5
     - ``bbv_sector``
     - sign-off, SIGNOFF PASS
     - +0.041
     - 0.00
     - +0.052
     - 0
     - 0 (sign-off DRC)
     - 1,495.68 x 476.28 (sector)
     - ``2026-12-23-release-build.rst``
   * - release build, clean checkout
     - c7cfea5
     - ``bbv_top``
     - sign-off, 1 slew pin over
     - +0.006
     - 0.00
     - +0.023
     - 99
     - 0 (sign-off DRC)
     - 1,835.52 x 2,753.52
     - ``2026-12-23-release-build.rst``
   * - sector clock round and per-group strings, scratch on the release databases
     - a9180de
     - ``bbv_top``
     - last ECO stage
     - +0.05 (flow's reading)
     - 0.00
     -
     -
     - 0 antenna violations
     - 1,835.52 x 2,753.52
     - ``2026-12-23-sector-clock-and-last-eco.rst``
   * - clean build, make signoff as one command
     - a9180de
     - ``bbv_sector``
     - sign-off, SIGNOFF PASS
     - +0.041
     - 0.00
     - +0.052
     - 0
     - 0 (sign-off DRC)
     - 1,495.68 x 476.28 (sector)
     - ``2026-12-23-clean-build.rst``
   * - clean build, make signoff as one command
     - a9180de
     - ``bbv_top``
     - sign-off, 1 endpoint and 1 slew pin over
     - -0.049 (func, mbist)
     - -0.049
     - +0.063
     - 123
     - 0 (sign-off DRC)
     - 1,835.52 x 2,753.52
     - ``2026-12-23-clean-build.rst``
   * - release 1.2, top laid out again after the RTL mends
     - c5ecfa2
     - ``bbv_sector``
     - sign-off, SIGNOFF PASS (also ``--release``)
     - +0.041
     - 0.00
     - +0.052
     - 0
     - 0 (sign-off DRC)
     - 1,495.68 x 476.28 (sector)
     - ``2026-12-24-top-rebuild.rst``
   * - release 1.2, top laid out again after the RTL mends
     - 40f1ffa
     - ``bbv_top``
     - sign-off, SIGNOFF OPEN (area goal)
     - +0.051 (func, mbist)
     - 0.00
     - +0.026
     - 6
     - 0 (sign-off DRC)
     - 1,835.52 x 2,753.52
     - ``2026-12-24-top-rebuild.rst``
   * - release 1.3, sector clock taps shared, top from its clock tree
     - 8eda095
     - ``bbv_sector``
     - sign-off, SIGNOFF PASS
     - +0.041
     - 0.00
     - +0.052
     - 0
     - 0 (sign-off DRC)
     - 1,495.68 x 476.28 (sector)
     - ``2026-12-24-sector-clock-taps.rst``
   * - release 1.3, sector clock taps shared, top from its clock tree
     - 8eda095
     - ``bbv_top``
     - sign-off, SIGNOFF FAIL (1 setup endpoint), area goal open
     - -0.213 (func, mbist)
     - -0.21
     - +0.052
     - 7
     - 0 (sign-off DRC)
     - 1,835.52 x 2,753.52
     - ``2026-12-24-sector-clock-taps.rst``
   * - rebuild from sources, sector
     - 8eda095 flow, 0cd5cf3 ECO scripts
     - ``bbv_sector``
     - sign-off, SIGNOFF PASS (database byte-identical to release 1.3's)
     - +0.041
     - 0.00
     - +0.052
     - 0
     - 0 (sign-off DRC)
     - 1,495.68 x 476.28 (sector)
     - ``2026-12-24-core-tree-delay.rst``
   * - core tree delayed behind the clock input repeater
     - 0cd5cf3
     - ``bbv_top``
     - ECO stage, clock round done, setup round running; not finished
     -
     -
     -
     -
     -
     - 1,835.52 x 2,753.52
     - ``2026-12-24-core-tree-delay.rst``
