Sector rebuilt on the changed RTL and budgets
=============================================

Runs: ``make abstract-bbv_sector`` from an empty build folder at 8 threads,
then ``make signoff-bbv_sector``. The RTL lost ``row_mod3``'s unreachable arm
(0a29a39), and the minimum input delay of the settings, configuration bus
and ``bist_start`` fell from 0.15 to 0.08 ns (74291b8).

The first build failed sign-off on one antenna. The ECO stage's reroute of
an edge input left 1,041 um of Metal3 on the D pin of its register::

    FAIL  antenna      0 of 1 items passed, 159 s
            fail nets: 1 nets break an antenna rule: net3905 on Metal3 at
            u_edge.next_energy_q[0]$_DFF_P_/D (ratio 1044.77, at most 200.00)

The detailed-route stage had repaired its antennas, but the ECO stage routed
again without doing so. It now runs the same diode rounds after its own
routing (b1d7921), and one round cleared the net. The sector was then built
once more at 8 threads from global placement on, after a change to the
global-placement script that leaves the sector's placement as it was; its
netlist, views and ECO database came out identical to the build that was
signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - 6ec81a8
     - this build
   * - setup, func and mbist, slow, max RC (ns)
     - +0.130
     - +0.041
   * - setup, shift, slow (ns)
     - +26.29
     - +25.85
   * - hold, every mode, fast, min RC (ns)
     - +0.049
     - +0.052
   * - clock latency and skew, slow (ns)
     - 1.47, 0.20
     - 1.48, 0.18
   * - IR drop
     - 0.17%
     - 0.16%
   * - placed cells
     - 12,039
     - 11,943

::

    PASS  drc          3 of 3 items passed, 519 s
    SIGNOFF PASS bbv_sector: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The kit's antenna deck with the diode credit removed (``make
antenna-strict`` on the sector's GDS, 146 s) lists three nets between 200
and 220 and none above: two BIST address nets at 218.9 and 216.1 on Metal3
and one data-in net at 205.4 on Metal4, each driving SRAM pins without a
diode.

The setup slack fell by 0.09 ns with the changed edge logic and placement.
The worst path was not traced in this record.
