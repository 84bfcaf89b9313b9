bbv_sector through detailed placement
=====================================

Run: ``make place-bbv_sector`` at commit ca38826, 4 threads, from a clean
checkout, as CI runs it. Slow corner (1.08 V, 125 C), placement parasitics,
ideal clock, 5% derates and 225 ps setup uncertainty; ``scan_en`` and
``test_mode`` are left free in the flow, so shift paths are timed too.

Floorplan, from ``2_floorplan.log``::

    Standard-cell area after scan replacement: 172865 um2
    Sector core 1486.08 x 468.72 um, blocked by macros and halos 373464 um2
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 1495.680 476.280 ) um

The core width is set by banks 0 and 1 side by side plus a 50 um gap at the
east end for the edge-exchange pins. The height follows from 54% starting
utilization over the core less macros and halos. The plan's first estimate
was 1,500 x 660 um for 16,000 cells, and the sector has about 8,800.

Placement, from ``7_detail_place.log`` and the floorplan check::

    Utilization 0.574 (183955 um2 of cells over 320410 um2 of rows)
    Chain 0: 394 flops
    Chain 1: 394 flops
    Chain 2: 394 flops
    Chain 3: 395 flops
    worst slack max 0.12
    tns max 0.00

``repair_design`` added 18 buffers for 15 fanout and 3 slew violations, and
``repair_timing`` resized one cell. The worst path is the register of an
edge-exchange output to its pin against the 6.0 ns output budget. The DOUT
capture registers were placed in the three rows in front of their SRAM pins
before the rest of the cells.

Not run: clock tree, routing, hold (no tree yet) and every sign-off check
beyond ``--early``, which passed (sdc, constrained, exceptions).
