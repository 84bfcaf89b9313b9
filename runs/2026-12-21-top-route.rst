bbv_top global routing
======================

Runs: the top's stages from ``9_cts_repair`` on, 8 threads, on the routed
sector's views, at commits 0052fa6 and c60b2da, then e4949fe and 797c3c1. The sector is signed off
(``2026-12-21-sector-route.rst``); the top's placement is the one in
``2026-12-21-top-clock-tree.rst``.

The router's rounds that never ended
------------------------------------

With the stock 50 rip-up rounds, global routing was still at work after an
hour. At round 49 it dropped the double-spacing rule of a few clock nets and
started its rounds again::

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_2_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net20753
    [INFO GRT-0102] Start extra iteration 1/50

Stopping after ten rounds with the overflow allowed (commit 0052fa6) led to
the same loop, ten rounds at a time, so the top's clock nets now route with
the default rule (commit c60b2da, 53 nets). That run ended its rounds:

.. list-table::
   :header-rows: 1

   * - layer
     - capacity
     - demand
     - usage
     - overflow
   * - Metal2
     - 138,976
     - 137,563
     - 98.98%
     - 30,467
   * - Metal3
     - 245,450
     - 193,518
     - 78.84%
     - 5,560
   * - Metal4
     - 342,030
     - 267,885
     - 78.32%
     - 31,401
   * - Metal5
     - 431,922
     - 180,323
     - 41.75%
     - 4,272
   * - TopMetal1
     - 64,160
     - 33,298
     - 51.90%
     - 1,624
   * - total
     - 1,222,538
     - 812,587
     - 66.47%
     - 73,324

With that overflow the slow-corner estimate fell to ``worst slack max
-2.93``. The overflow is spread over the whole east strip and south band,
and nets that found no room there crossed the sectors, whose abstracts block
Metal1 to Metal5: a net from the east strip at y = 1,106 um to the south band
at y = 138 um was routed straight over ``u_sector2``. This is no local hot
spot. The top's 47,900 cells, most of them the pair tests that read all
sixteen clusters, sit in about 1.6 mm2 beside the stack, and with Metal2 and
Metal3 held back for pin access (adjustments of 0.65 and 0.5) the strip has
less wiring room than its logic needs.

What was tried next
-------------------

The runs below are experiments from this placement or floorplan, made with
a scratch copy of ``global_route.tcl`` or a ``START_UTILIZATION`` given on
make's command line; the last one's settings went into the flow afterwards.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - total overflow
   * - committed (0.65, 0.5, 0.15), start 0.38
     - 2,023.20 x 2,282.28
     - 30,467
     - 5,560
     - 31,401
     - 4,272
     - 1,624
     - 73,324
   * - adjustments 0.3, 0.3, 0.1, start 0.38
     - 2,023.20 x 2,282.28
     - 5,152
     - 422
     - 3,796
     - 374
     - 381
     - 10,125
   * - committed adjustments, start 0.30
     - 2,193.60 x 2,282.28
     - 4,845
     - 340
     - 4,767
     - 116
     - 546
     - 10,614

   * - both: adjustments 0.3, 0.3, 0.1, start 0.30
     - 2,193.60 x 2,282.28
     - 0
     - 0
     - 0
     - 2
     - 0
     - 2

Either change alone takes the overflow down sevenfold, and what is left
sits on the vertical layers, Metal2 and Metal4; together they leave 2::

    Metal2          353188        161131           45.62%             0 /  0 /  0
    Metal4          456337        165521           36.27%             0 /  0 /  0
    Total          1875912        574586           30.63%             1 /  0 /  2

The wider die placed with a setup slack of +0.03 ns and came out of the
tree's repair at -0.37 ns (TNS -20.8 ns, hold +0.10 ns); at global route,
before its repair, the estimate read -0.49 ns. Commit e4949fe takes both
changes into the committed flow: the top starts at 0.30, and its global
route alone holds back less of each layer, since the earlier stages' routing
estimates keep the sector's figures.

In that run the antenna repair then stopped on the 2 overflows::

    [INFO GRT-0015] Inserted 120 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Fix (commit 797c3c1): the repair's own rerouting allows the overflow that
the level allows. The top's stages from global route on were started again
on this placement; see ``runs.rst`` for how far they got.

The wider strip moves the outline further from the specification's: the
top is now 1.04 times as tall as wide.

Checks on the globally routed top
---------------------------------

Sign-off's checks that need no routing were run on the globally routed
top (``10_global_route.odb`` through a scratch copy of the configuration):
design, placement, size, structure, grid and macros passed, and crossings
failed once::

    fail qualified/u_reg_port.hold_write: scan_out[16] takes u_reg_port.hold_wdata with no select, enable or clock gate that follows from a listed synchroniser out of reg_clk

Chain 16 ended on a register-port flop behind the clock mux, whose reg_clk
data then reached a ``scan_out`` that the functional constraints time
against ``clk``. Fix (commit 3fe0e0b): a chain ends only on a flop of the
``clk`` port's clock that is not a synchronizer's first stage. Restitched
on the same placement, chain 16 ends on ``u_core_reset.u_sync.q``. The top's
run in progress was placed before the fix, so it still has the old chain.

Detailed routing, stopped
-------------------------

Detailed routing of the wider top (``11_detail_route``, 12 threads) was
stopped after three of its rounds, since it could not end before this
round of work did::

    [INFO DRT-0199]   Number of violations = 41012.
    [INFO DRT-0199]   Number of violations = 25047.
    [INFO DRT-0199]   Number of violations = 25168.

The sector fell from about 2,000 markers to none in 20 rounds; the top, at
25,000 after three and no longer falling, would need far longer, and more
room on Metal2 and Metal4 may be what it lacks. The top therefore has no
GDS, no extraction, no sign-off run and no flat timing yet. It also still
has the chain that ends on a register-port flop, since it was stitched
before commit 3fe0e0b.
