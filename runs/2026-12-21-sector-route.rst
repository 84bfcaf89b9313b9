bbv_sector from placement to GDS
================================

Runs: ``make abstract-bbv_sector`` (stages ``8_cts`` to ``12_final``, then the
views), 8 threads, then ``signoff run signoff/bbv_sector.toml -j 6
--record``. The flow's own figures use the kit's nominal extraction rules;
sign-off reads maximum RC (1.12 times the nominal capacitance) at the slow
corner and minimum RC (0.88) at the fast one.

First route: overflow at the east pins
--------------------------------------

Once every port had its own buffer (``buffer_ports``, needed because the
first tree left hold misses on input ports that the resizer could not pad),
global routing ended with::

    Total           272437         96064           35.26%             3 /  7 / 147
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing tile lay in the south-east corner, between the lookup SRAM
and the east edge (x 1,380 to 1,500 um, y 40 to 140 um), where tiles over the
macro have no capacity at all. The east pins ran the full height of the edge,
so the pins beside the lookup and bank 1 had to reach the logic band up or
down the 50 um east gap. Fix: the east pins stand in front of the logic band
(its height plus 20 um each way) on Metal3 and Metal5. Global routing then
ended with no overflow::

    Total           272437         93882           34.46%             0 /  0 /  0

Nets named like their driver
----------------------------

The final stage's extraction read back with a thousand warnings of the kind::

    [WARNING STA-1652] .../6_final.spef line 156694, pin scan_en_tree_0_224:18 not found.

The ``scan_en`` tree, and the clock buffers that the flow adds for SRAM and
sector clock pins, gave the buffer and the net it drives the same name, and
a SPEF node ``NAME:PIN`` then names either. Those nets were left without
parasitics. Fix: the instances take a ``_buffer`` suffix.

First sign-off run
------------------

On the flow with a 0.05 ns setup margin and no slew margin, sign-off passed
26 checks, DRC and LVS among them, and failed two::

    FAIL  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst u_bank1.u_macro/A_BIST_EN 1.244 ns (at most 1), _12981_/A 2.576 ns (at most 2.507)
    FAIL  slack        61 of 63 items passed
        fail output_setup/func/slow_1p08V_125C: -0.10754 ns (at least 0), u_edge.edge_next_out_energy[7]$_DFFE_PP_/Q to edge_next_out_energy[7]

The output path was a port register 0.3 mm from its output buffer, with
284 fF on its ``Q`` at a 0.91 ns slew; the flow's nominal extraction had it
at -0.04 ns. The slews were on the high-fanout nets of the BIST enable and
the reset. Fix: ``repair_design`` keeps 20% slew and capacitance margin and
``repair_timing`` a 0.15 ns setup margin at placement, after the tree and at
global route.

Second run and the ECO stage
----------------------------

With the margins, sign-off passed every check but one::

    FAIL  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank0.u_macro/A_DIN[9] 0.5996 ns (at most 0.5952)

``A_DIN[9]`` was driven by a hold buffer (``sg13g2_dlygate4sd3_1``, made
only in one strength) 100 um from the pin, with a second load 120 um the
other way. The flow now has an ECO stage on the routed database
(``flow/scripts/eco.tcl``, ``12_eco``): it extracts the routed wires in a
session of its own, reads the SPEF, and buffers every macro input whose edge
is slower than 0.45 ns with a ``sg13g2_buf_4`` in the first row beside the
pin, then routes the touched nets again.

Two first attempts failed and are kept here. Extracting in the same session
left wires that the router refused (``[ERROR DRT-1010] Unsupported
non-orthogonal wire``), hence the separate session. The resizer's own
``repair_design`` on the extracted database worked from wire-load estimates
(``[WARNING EST-0027] no estimated parasitics. Using wire load models.``)
and placed its ``sg13g2_buf_1`` up to 400 um from the pin, so that run
(third sign-off run) failed on ``u_bank2.u_macro/A_BIST_MEN`` at 0.846 ns and
``u_bank1.u_macro/A_DIN[12]`` at 0.744 ns. The stage as committed buffered
eight pins (``A_DIN[9]`` at 0.546 ns nominal among them) and routed 50 nets
again, and the fourth run gave ``SIGNOFF PASS bbv_sector``.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - with margins
     - with the ECO stage
   * - flow setup slack, nominal extraction
     - -0.04 ns
     - +0.19 ns
     - +0.19 ns
   * - flow hold slack, nominal extraction
     - +0.03 ns
     - +0.06 ns
     - +0.06 ns
   * - sign-off setup slack (func and mbist, slow)
     - -0.108 ns
     - +0.130 ns
     - +0.130 ns
   * - sign-off hold slack (fast)
     - +0.004 ns
     - +0.049 ns
     - +0.049 ns
   * - sign-off slew misses
     - 3 pins
     - 1 pin, 4.4 ps
     - none
   * - router markers, sign-off DRC and LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - placed cells (fill aside)
     - 11,985
     - 12,031
     - 12,039
   * - verdict
     - FAIL (slack, electrical)
     - FAIL (electrical)
     - PASS

Sign-off figures of the passing run: static IR drop 0.17% (2.06 mV, limit
2%), clock latency 1.47 ns, clock skew 0.20 ns, port skew 0.04 ns, power
19.0 mW on the workload, utilisation 77.9% with the macros. Shift mode has
26.3 ns of setup slack at 40 ns and the same hold slack as func.
