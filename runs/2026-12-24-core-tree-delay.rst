ECO clock round: the core tree delayed behind the clock input repeater
======================================================================

Release 1.3 (8eda095) missed setup at the top by 0.213 ns on one endpoint,
``u_sector0/scan_out[2]`` to ``scan_out[2]``, in func and mbist at the slow
corner (``2026-12-24-sector-clock-taps.rst``). All four sector clock pins
hung on ``wire21816``, the clock input repeater and the earliest tap, and
still reached their targets 0.220 to 0.421 ns late on the extraction,
because the top's registers were clocked at 2.475 ns. No tap could bring
them earlier, so the clock round changed nothing.

The mend is in 0cd5cf3. When every sector pin hangs on the repeater and
the midpoint of their offsets is more than 0.1 ns, the clock round moves
the repeater's other loads (``clkbuf_0_clk``, the core tree, and
``clkbuf_regs_0_clk``, the register port's test clock) behind a string of
``sg13g2_buf_4`` that ends in a copy of the repeater (``sg13g2_buf_16``).
The string is sized to that midpoint. Its new nets have no extraction in
the pass that builds it, so the next pass measures it on a fresh
extraction and adds or takes out buffers. Clock rounds may now repeat four
times.

The build
---------

This session's machine started with an empty build folder, so make rebuilt
both levels from their sources at 8 threads in the working checkout. The
flow inputs up to the top's detailed route are those of 8eda095.

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - event
   * - 10:32 to 13:05
     - the sector through GDS and its views by 11:25, then the top through
       its detailed route (0 markers)
   * - 11:26 to 11:46
     - the sector's sign-off: SIGNOFF PASS, 28 passed, setup +0.041 ns,
       hold +0.052 ns, as in release 1.3
   * - 13:43 to 13:48
     - the sector's ECO stage onwards again, on the changed ``eco.tcl`` and
       ``eco_round.tcl`` stamps; database byte-identical
   * - 13:49 to 14:05
     - the top's ECO stage, first run: the clock round's first pass built
       the string; the second pass changed nothing and stopped the stage
       (below)
   * - 14:11
     - the top's ECO stage again, with the mend below
   * - 14:15 to 14:59
     - the sector's ECO stage onwards once more, then from 14:37 its
       sign-off on the new GDS: SIGNOFF PASS, 28 passed; the database is byte-identical to
       the one signed off at 11:46

The clock round
---------------

First pass, on the extraction of the routed top::

    Block clock pins: offsets +0.421 +0.404 +0.336 +0.220 ns, midpoint +0.320 ns, all on wire21816, core tree string of 0 buffers
    Core tree: eco_tree_delay_0_buffer and 1 sg13g2_buf_4 put behind wire21816, estimated +0.392 ns

Second pass, on a fresh extraction::

    Block clock pins: offsets +0.131 +0.110 +0.036 -0.050 ns, midpoint +0.040 ns, all on wire21816, core tree string of 2 buffers

.. list-table::
   :header-rows: 1

   * - slow corner, func
     - release 1.3
     - after the string
   * - top registers' mean clock arrival
     - 2.475 ns
     - 2.636 ns
   * - sector pins' offsets from their targets
     - +0.220 to +0.421 ns
     - -0.050 to +0.131 ns
   * - ``u_sector0/clk``
     - 1.632 ns, +0.421 ns off
     - 1.503 ns, +0.131 ns off

The registers moved 0.161 ns later and the pins 0.129 ns earlier, since
the repeater no longer drives the core tree's wire. The estimate of
+0.392 ns, read with the string's nets unextracted, overstated the shift
that the extraction gives (0.280 ns on the offsets' midpoint).

A round that changed nothing
----------------------------

The second pass changed no cell, went through the incremental global route
and the fill, and skipped the detailed route, since nothing was to be
routed. ``design_is_routed`` then failed and stopped the stage::

    ECO cells: 0, nets routed again: 0
    Error: eco_round.tcl, 496 nets are left unrouted

Its input, the first pass's database, reads as routed. In a scratch
session the same placement, route, fill and antenna steps on it left it
routed, once without timing and once with the slow Liberty, the extraction
and the func constraints read as the round reads them, so the cause was
not found. A round that changes nothing now copies its input to
its output and stops before the incremental route. Release 1.3's ECO
stage did not meet this, since its one clock pass read its input from the
detailed route and its later rounds each changed cells.

Not finished
------------

The setup round changed 273 cells and routed 773 nets again, with 8
antenna diodes. The fast func hold round that followed read, on its fresh
extraction, worst setup +2.18 ns and worst hold +0.05 ns at the fast
corner, and changed nothing, so it passed its input on as the mend above
intends. The shift hold rounds changed 54 cells at the fast corner and
none at the slow one.

The last ECO stage's check read the pins on its own extraction::

    Block clock pin u_sector0/clk: arrival 1.521 ns, target 1.370 ns, +0.151 ns off, at the slow corner
    Block clock pin u_sector1/clk: arrival 1.500 ns, target 1.370 ns, +0.130 ns off, at the slow corner
    Block clock pin u_sector2/clk: arrival 1.426 ns, target 1.370 ns, +0.056 ns off, at the slow corner
    Block clock pin u_sector3/clk: arrival 1.340 ns, target 1.370 ns, -0.030 ns off, at the slow corner

Its first setup round read worst setup -0.698 ns at
``u_matcher.pair_matched[75]`` in func at the slow corner (24 endpoints,
TNS -3.45 ns) and sized 26 cells, after which the estimate on the old
extraction was +0.05 ns. The rest of that stage, the GDS, the views, the
top's sign-off, flat timing and the project's checks on the new netlist
had not run when the work stopped, so ``scan_out[2]``'s slack on this
layout is not known.
The figures of release 1.3 therefore stand in the README, and the
sector's sign-off above is the only sign-off of this build.
