bbv_top detailed routing
========================

Runs: the top's stages from ``5_global_place`` or ``6_scan_stitch`` on, with
the committed scripts, in scratch work folders, 8 threads up to the tree's
repair and 12 for routing. Global-route experiments ran the router alone on
a stage's database (4 threads), with the flow's layer adjustments given on
the command line. The sector is the signed-off one
(``2026-12-21-sector-route.rst``).

Why detailed routing stalled
----------------------------

The first detailed route of the wider top (``2026-12-21-top-route.rst``)
stopped at 25,168 markers after three rounds. Its first round was mostly
Metal2::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
    Metal Spacing        0      0   7437      0    113      0    125      0    262      0    162
    Short                0     76  18872     99   2123     11   1148     46    602    206    812

We ran that database's global route again and dumped the router's usage
per layer. Over the east strip, as a share of what the adjustments left:

.. list-table::
   :header-rows: 1

   * - layer
     - mean usage
     - gcells at 90% or more
   * - Metal2
     - 74.7%
     - 32.6%
   * - Metal3
     - 66.0%
     - 12.3%
   * - Metal4
     - 59.5%
     - 15.5%
   * - Metal5
     - 23.6%
     - 0.1%

With only 0.3 held back, the global router filled Metal2, the first layer
above the pins, to its limit across a third of the strip and left Metal5
nearly empty. The detailed router then has no Metal2 for pin access there.

Two things were tried before the fix below.

* Placement density 0.50 in place of 0.70 (at the same adjustments) spread
  the matcher and made it longer: wirelength 5,588,877 um against
  5,179,075, and 299 overflows against 3. Rejected.
* The sector's adjustments (0.65, 0.5, 0.15) on that placement left 8,653
  overflows.

Fix, part one: adjustments of 0.5 on Metal2, 0.4 on Metal3 and 0.1 above
(commit c215d69). On the placement at density 0.70, stitched with the
corrected chain end (commit 3fe0e0b), global routing ended with 242
overflows and detailed routing went 32,888 then 12,585 then 12,497 markers
in its first three rounds, half the earlier figures. That run was stopped
for the one below.

Scan segments as wire
---------------------

The review of the layout changes (``doc/design_review.rst``, row 16) found
that the 16 top segments ahead of the sector chains took 448 mm of chain
wire, 8.6% of the top's global-route wirelength, because consecutive flops
were taken in order of distance from the sector's ``scan_in`` and so lay on
opposite sides of a ring. Fix, part two (commit c5e16f6): each segment is a
nearest-neighbour walk that ends beside the pin. The segments now take 1.7
to 3.7 mm each::

    chain 0 prefix 108 flops wire 2266 um ahead of u_sector0 chain 0 of 394
    chain 7 prefix 107 flops wire 3679 um ahead of u_sector1 chain 3 of 395

.. list-table::
   :header-rows: 1

   * - global route (adjustments 0.5, 0.4, 0.1)
     - demand
     - wirelength (um)
     - overflow
     - setup after repair (ns)
     - hold (ns)
   * - ring-ordered segments
     - 596,938
     - 5,391,432
     - 242
     - -0.18
     - +0.10
   * - walk-ordered segments
     - 533,356
     - 4,886,719
     - 0
     - +0.15
     - +0.07

The setup figures are the flow's own estimate on global-route parasitics,
with ``scan_en`` free.

Detailed routing of the walk-ordered top
----------------------------------------

Detailed routing then ended clean in five rounds, 34 minutes at 12
threads::

    [INFO DRT-0199]   Number of violations = 25957.
    [INFO DRT-0199]   Number of violations = 9800.
    [INFO DRT-0199]   Number of violations = 9291.
    [INFO DRT-0199]   Number of violations = 326.
    [INFO DRT-0199]   Number of violations = 0.

The antenna check then found 70 nets. The repair added 99 diodes, and the
router took five more rounds (2,852, 766, 766, 63, 0); a second repair
round for the one net left ended with none::

    [INFO ANT-0002] Found 0 net violations.

The whole stage, fill and antenna rounds included, took 64 minutes.

ECO on the routed top
---------------------

The ECO stage, as the sector signed off with it, buffers slow macro inputs
beside their pins, repairs timing on the extracted wires and reroutes the
nets it touched. On the routed top it buffered 260 sector inputs (edges up
to 1.88 ns on the configuration bus and the thresholds, which run from the
south band to every sector). We also gave it an electrical repair, since
the antenna diodes of the routing stages had left 16 nets above the fanout
limit of 8, 6 pins above the slew limit and 3 above the capacitance limit::

    place14243/X                              8     16     -8 (VIOLATED)
    antenna_block_1190/A                    2.51    2.78   -0.27 (VIOLATED)

That ECO's router met 18,561 markers in its first round, because the
legalizer had moved 4,378 um of cells under routed wires. With the cells
that the repairs left alone locked while legalizing, it met 15,485 and
ended clean in five rounds, but sign-off then read the top worse than
without any ECO (``signoff run`` on each database; the run without the ECO
used a scratch copy of the configuration that names its folder and was
stopped once timing was known):

.. list-table::
   :header-rows: 1

   * - sign-off item
     - routed, no ECO
     - ECO with electrical repair, locked legalization
   * - antenna
     - pass
     - 20 nets (ratio up to 1,693 at the new buffers)
   * - slew, slow corner
     - 14 pins, worst 3.11 ns
     - 414 pins, worst 6.47 ns
   * - capacitance, slow corner
     - 11 pins, worst 367 fF
     - 110 pins, worst 1,159 fF
   * - setup, func, slow
     - -1.125 ns, 95 endpoints (pair tests)
     - -4.97 ns, 190 endpoints (reset to the sectors)
   * - recovery, func, slow
     - met
     - -6.21 ns, 1,047 endpoints
   * - hold, shift, slow
     - -1.391 ns, 56 endpoints
     - -1.401 ns, 56 endpoints

The rerouted nets of that ECO carry far more capacitance than before it
(1,159 fF on ``place17479/X``), which points at the incremental route in
the crowded strip. We did not trace it further in this round. The ECO stage
went back to the version the sector signed off with (commit 986aa37), and
the top now passes its routed database through the stage unrepaired
(``ECO_REPAIRS = 0``, commit cf808f5). Its sign-off run is on that
database.

Sign-off of the routed top
--------------------------

``signoff run signoff/bbv_top.toml --record`` at commit cf808f5, on the
routed database without the ECO's repairs (``-j 11``). Every check but DRC
had finished when this round of work ended, 100 minutes in, so the run
wrote no verdict and no line of ``runs/signoff.csv``. Its log::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    6 of 6 items passed, 86 s
    PASS  bench        15 of 15 items passed, 105 s
    PASS  crossings    8 of 8 items passed, 157 s
    PASS  placement    3 of 3 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  grid         7 of 7 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  antenna      1 of 1 items passed, 273 s
    PASS  parasitics   3 of 3 items passed, 299 s
    FAIL  electrical   19 of 28 items passed, 300 s
    FAIL  slack        55 of 60 items passed, 305 s
    PASS  corners      15 of 15 items passed, 316 s
    FAIL  gatesim      20 of 22 items passed, 513 s
    PASS  macros       11 of 11 items passed, 528 s
    PASS  power        4 of 4 items passed, 537 s
    PASS  exceptions   3 of 3 items passed, 632 s
    PASS  constrained  26 of 26 items passed, 632 s
    PASS  clocks       24 of 24 items passed, 632 s
    PASS  sdc          30 of 30 items passed, 637 s
    PASS  routing      6 of 6 items passed, 646 s
    PASS  ir           2 of 2 items passed, 941 s
    PASS  mutants      2 of 2 items passed, 1024 s
    PASS  rtl          7 of 7 items passed, 1080 s
    PASS  lvs          11 of 11 items passed, 1481 s

The static drop was 0.29% on VDD and 0.25% on VSS, against the top's 1%.
Of the DRC decks, the tiled front, back and wells decks and four of the six
further decks had found nothing; the other two were still running after 83
minutes.

Setup misses only in the pair tests, the deepest logic of the top::

    fail setup/func/slow_1p08V_125C: -1.1247 ns (at least 0), u_matcher.cluster_data[88]$_DFFE_PP_/Q to u_matcher.pair_matched[24]$_DFFE_PP_/D; 95 of 8286 endpoints miss, by 33.12 ns in all

The flow's last estimate, after the repair at global route, was +0.15 ns
with a 0.15 ns margin. The routed and extracted wires cost the pair tests
1.3 ns more than that estimate, and the ECO that should have recovered them
is off at the top.

Hold misses only in shift, on the 56 flops of the register port that a
chain enters from a core flop::

    fail hold/shift/slow_1p08V_125C: -1.3907 ns (at least 0), u_snapshot.u_snap0.rdata[25]$_DFF_P_/Q to u_reg_port.reg_rdata[21]$_DFFE_PN0P_/SCD; 56 of 8278 endpoints miss, by 45.07 ns in all

In shift the register port's flops take ``clk`` through the port's clock
mux and a tree of their own, which reaches them about 1.4 ns after the core
flops. The flow times only the functional constraints (with ``scan_en``
and ``test_mode`` free), in which that clock is ``reg_clk`` and has no hold
relation to ``clk``, so no stage repaired these hops. The fix is a hold
repair under the shift constraints, or chains that enter the port's flops
only from a scan input, each with hold buffers on that one hop; neither is
made yet.

The electrical misses are the routing stages' antenna diodes on long nets
(14 pins over slew, worst 3.11 ns at ``antenna_block_1190/A``; 11 over
capacitance, worst 367 fF), which came after the last electrical repair.

The gate-level ``mbist_faults`` run failed in both netlists because its
fault patterns (``*.u_sector1.*u_bank2*``) matched no SRAM: sign-off's
flattened netlist names the sector instances ``u_u_sector1``. The case
generator now writes ``*u_sector1.*u_bank2*`` (commit 358e0b4), and
``signoff run --only gatesim`` on the same database then passed every
run; its only failing item was the pending row for gatesim, which had
nothing left to cover and is gone. The sector's bench passes with the new
cases too.
