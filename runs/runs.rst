Runs
====

Placed figures are at the slow corner (1.08 V, 125 C) with placement
parasitics and ideal clocks, 5% derates and 225 ps setup uncertainty. Hold,
overflow and DRC count need a clock tree and routing, which no run has
reached yet. Area is the die.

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
