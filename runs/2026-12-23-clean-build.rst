Clean build of a9180de: make signoff as one command
===================================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` ran as one command in a fresh
clone of a9180de with an empty build folder, from 12:33 UTC. Nothing in the
clone changed while it ran. It rebuilt both levels to GDS, the hand-off
views, the sign-off runs and the project's checks. This is the first build
since the move to the 1.5 outline that ran through as one command.
``signoff run --release`` ran on the sector beside the top's sign-off.

How the build ran
-----------------

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - event
   * - 12:33
     - start, from a9180de
   * - 12:42
     - the sector through GDS and its views (8 min)
   * - 12:46
     - the top through placement and the clock tree
   * - 12:56 to 13:53
     - the top's global route (overflow 123) and detailed route (57 min,
       0 markers)
   * - 13:53 to 14:31
     - the top's ECO rounds: the sector clock pins, setup, hold in func and
       in shift
   * - 14:31 to 14:55
     - the top's last ECO stage (three setup rounds of 437, 2 and 0 cells
       after the edits), then its GDS
   * - 14:58
     - both levels' hand-off views; the hand-off SDC of every mode of both
       levels reads cleanly, and every sector port has a budget
   * - 15:06
     - the sector's sign-off, SIGNOFF PASS
   * - 15:07 to 16:15
     - the top's sign-off (DRC 4,120 s)
   * - 16:20
     - flat timing and the IR sum, then the scan, four-state, MBIST, memory
       report and outline steps, all passing but flat timing
   * - 16:21 to 16:44
     - the strict antenna deck, passing; ``make`` ends with an error after
       4 h 11 min, since the top's sign-off and flat timing failed

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - ``bbv_sector``
     - ``bbv_top``
   * - ``signoff run --record``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF FAIL, 27 passed; failed: slack; open: electrical, goals
   * - ``signoff run --release``
     - SIGNOFF PASS, 28 passed
     - not run (see below)
   * - setup, slow corner, func and mbist
     - +0.041 ns
     - -0.049 ns on one endpoint, ``u_sector2/scan_out[0]`` to
       ``scan_out[8]``
   * - hold, fast corner
     - +0.052 ns
     - +0.063 ns in every mode
   * - slew, capacitance, fanout
     - pass
     - 1 pin: ``_45166_/B1`` 2.524 ns against 2.507 at slow
   * - DRC, LVS
     - clean (DRC 455 s)
     - clean (DRC 4,120 s)
   * - IR drop
     - 0.162%
     - 0.305% (``VSS``), 0.268% (``VDD``); 0.468% in all, pass
   * - clock at the registers, slow
     - latency 1.48 ns, skew 0.18 ns
     - latency 3.22 ns, skew 0.81 ns, port skew 0.235 ns

The sector came out as in the release build: its figures are the same to
the picosecond. The top's ``u_snap1`` ``A_BIST_EN`` is no longer over its
limit (``runs/2026-12-23-sector-clock-and-last-eco.rst``).

The top's slack and electrical misses
-------------------------------------

The setup miss is at the output ``scan_out[8]``, which the top's last scan
chain segment drives from ``u_sector2``'s ``scan_out[0]``::

    u_sector2/clk (bbv_sector)                              2.006
    u_sector2/scan_out[0] (bbv_sector)   336 fF  slew 2.117  5.773
    wire21566/X (sg13g2_buf_8)                              6.569
    scan_out[8] (out)                                       7.765
    slack (VIOLATED)                                       -0.049

The flow's ECO rounds timed this path at +0.114 ns. The arrival is the
same in both. The required time differs because the output budget counts
from the register nearest the registers' mean clock arrival, which the
constraints pick as they are read. Sign-off reads them after the extraction.
The ECO rounds read them before it, so they picked another register, whose
latency on the extraction is not the mean. Reading the extraction first in
a scratch session on this build's last ECO database gives sign-off's figure,
-0.05 ns, and the slew miss below as well::

    scan_out[8] (output)                    7.72    7.76   -0.05 (VIOLATED)
    _45166_/B1                              2.51    2.52   -0.02 (VIOLATED)

``_45166_/B1`` is driven by a ``sg13g2_nand2_1`` over 269 fF of wire. The
last ECO stage lists the nets over a slew limit before its setup rounds,
and the rounds resize cells after it, so nothing looked at this net again.

Both have a fix in the ECO scripts after a9180de: the rounds read the
extraction before the constraints, and the last ECO stage runs its edits
once more after the setup rounds, then one last setup round. That is
recorded under `After this build`_, and this build does not carry it.

Flat timing
-----------

The sector clock pins are now on their targets. The mean of early and late
arrival at each level's registers, slow corner::

    clock func slow: clk at the top's registers 3.219 ns, u_sector0 +0.001, u_sector1 -0.070,
                     u_sector2 -0.025, u_sector3 -0.019, flat spread 0.805 ns
    clock func fast: clk at the top's registers 1.559 ns, u_sector0 -0.028, u_sector1 -0.097,
                     u_sector2 -0.109, u_sector3 -0.034, flat spread 0.417 ns

against -0.415 to -0.601 ns at slow on the release build. Setup passes in
every mode (+0.052 ns, +0.103 ns across the sector boundary), and so does
every check at the slow corner. Hold misses by 0.015 ns at the fast corner
in every mode, on one endpoint::

    u_sector0/u_finder.left_cells[34]$_DFF_P_/CLK            1.441   (input budget's reference)
    scan_in[13] (in)                                         1.456
    u_snapshot.u_snap1.rdata[0]$_DFF_P_/SCD                  1.695
    u_snapshot.u_snap1.rdata[0]$_DFF_P_/CLK                  1.760
    slack (VIOLATED)                                        -0.015

Flat timing counts the input budget from the register nearest the mean of
every register in the session, which is now a sector register, 0.12 ns
ahead of the top's own mean at the fast corner. The capturing flop is
0.2 ns behind that mean. The top's sign-off, which counts from its own
registers, gives this path positive slack. The ECO rounds' hold repair read
the constraints before the extraction too, so the same fix may reach it;
it is not shown.

Project checks
--------------

::

    IR drop: bbv_sector 0.162% (1.9 mV) + bbv_top 0.305% (3.7 mV) = 0.468%, limit 3.0%
    scan: 20 top chains of 502 to 503 flops, 4 sector chains of 394 to 395, Result: PASS
    FOUR STATE PASS
    bist_done rose 5154 cycles after the start (limit 6000) ... Bench: BENCH PASS
    memory report identical to runs/memory_test_report.rst
    outline: height / width 1.500, allowed 1.4 to 1.6
    hand-off SDC: 3 modes of each level read cleanly; every sector port has a budget
    antenna-strict: pass, 132 marker shapes, 0 nets above 220, 14 nets listed up to 220

The strict antenna deck lists the top's ``net19325`` (200.51 at Metal3)
and ``u_snapshot.sram_wdata0[62]`` (203.55 at Metal3), and the sectors'
three nets as before.

The top's sign-off was not run again with ``--release``: it would fail on
the same slack, electrical and area items, and a second hour of DRC would
not have finished before the work landed.

After this build
----------------

The ECO script changes named above were tried on this build's ECO database
in a scratch run at 4 threads, with this build's sector views. The figures
are the flow's own reading at the slow corner in the functional constraints,
on its extraction scaled as sign-off scales it, with the constraints read
after the extraction. They are not sign-off's, and the full build has not
been run on them.

::

    ECO fix setup round 1: from -1.21 ns (the edits' new wires) to +0.05 ns, 32 cells
    ECO fix setup round 2: 0 cells
    second edits: _43241_: 1 loads 896 um away, 3 buffers
    last setup round: 1 cell
    worst setup slack +0.05 ns, tns 0.00, no pin over a slew or capacitance limit

So the stage now reads ``scan_out[8]`` as sign-off does and mends it, and
it strings the long net into ``_45166_/B1``. Whether sign-off agrees, and
whether the same change to the hold rounds mends the flat hold miss, needs
the next full build.
