Release build: both levels from a clean checkout
================================================

The release build was made in a fresh clone with an empty build folder, at
8 threads for the flow and 6 to 8 for sign-off. It began as one ``make
signoff`` at 04:50 UTC from 6240ee6 and did not finish as one command: the
top's last ECO stage crashed, and the run was stopped, the stage mended and
the rest run as separate targets in the same folder. This record gives the
order of events, so that the figures can be traced to the content that made
them.

How the build ran
-----------------

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - event
   * - 04:50
     - ``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` starts from 6240ee6
   * - 05:00
     - the sector through GDS and its views (synthesis 6 s, detailed route 4 min)
   * - 05:50
     - the clone moves to 7562147 while the top is in detailed routing; only
       ``flow/scripts/eco_fix.tcl`` changes
   * - 06:22
     - the top's detailed routing ends (63 min), 0 markers
   * - 06:56, 07:12
     - the clone moves to 872bd23 and 84a2daa (the same file only)
   * - 07:15
     - the top's ECO rounds end; its last ECO stage starts
   * - 07:20 to 07:43
     - the last ECO stage crashes twice in ``repair_antennas`` (signal 11 in
       ``dbInst::getBBox``), in the ``handoff`` and ``check-handoff-sdc``
       steps, which each rebuild it; the run is stopped at 07:43
   * - 07:44, 08:01
     - a287888 and c7cfea5 mend the stage (antennas of the edits left to the
       first setup round, which crashed the same way on ``u_snap1``
       ``A_ADDR[6]``; then the string of buffers ends beside the SRAM pin);
       ``make final-bbv_top`` reruns the sector's last three stages, which
       copy the ECO database and give the same views, and the top from its
       last ECO stage
   * - 08:01 to 08:28
     - the sector's sign-off (SIGNOFF PASS, 497 s) and its hand-off views,
       constraints check and budgets beside the top's last ECO stage, which
       ends after three setup rounds
   * - 08:28 to 08:33
     - the top's hand-off views and constraints check, the outline check,
       scan shift, four-state, MBIST on the final netlists and the memory
       report, all passing; the strict antenna deck starts
   * - 08:34
     - the top's sign-off starts; an earlier start failed in 0 s, since
       three make runs in one folder raced on a stage stamp
   * - 09:31
     - the top's sign-off ends (3,400 s, DRC 3,392 s); ``signoff run
       --release`` ran on both levels beside it
   * - 09:38 to 09:39
     - flat timing in its six sessions (53 s) and the IR sum

The top's last ECO stage on the release build
---------------------------------------------

The tree repair of this build came out differently from the judged build
with the same inputs (``runs/2026-12-23-top-eco-fix.rst``), and the ECO
rounds handed the last stage a database that read -1.12 ns (TNS -8.86 ns)
once its edits were routed, against -0.92 ns on the judged build. The
stage's log::

    eco_drive_buffer_022688 moved beside u_sector0/cfg_ack
    ANTENNA_144 taken off eco_drive_022682
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0035] Found 11 fanout violations.
    [INFO RSZ-0038] Inserted 24 buffers in 18 nets.
    Long-wire buffers: 98
    clkbuf_0_port_clk: 16 clock loads split over 2 buffers
    ECO edits: 126 cells
    worst slack max -1.12            (first setup round, on the routed edits)
    ECO fix setup round 1: 30 cells
    worst slack max -0.00            (second round)
    ECO fix setup round 2: 4 cells
    worst slack max 0.04             (third round)
    ECO fix setup round 3: 1 cells

The setup rounds' figures are on the nominal extraction scaled by 1.12, as
sign-off scales it for the slow corner.

The one ``make signoff`` ran for 2 h 53 min before it was stopped. In the
clone, whose parent holds no locked limits, the sign-off command reports
the lock check as not applicable; the lock compares clean in the project's
own checkout.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - ``bbv_sector``
     - ``bbv_top``
   * - ``signoff run --record``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF FAIL, 27 passed; failed: slack (only the stale pending row
       ``bbv_top:slack``, since removed); open: electrical, goals
   * - ``signoff run --release``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed; failed: slack (the same row), electrical,
       goals, record (compared with the figures of 7b827b8, before the
       recorded run wrote this build's)
   * - setup, slow corner, func and mbist
     - +0.041 ns
     - +0.006 ns (``scan_out[14]``)
   * - hold, fast corner
     - +0.052 ns
     - +0.023 ns (shift), +0.099 ns (func, mbist)
   * - slew, capacitance, fanout
     - pass
     - 1 pin: ``u_snap1`` ``A_BIST_EN`` 1.084 ns against 1.0 at slow
   * - DRC, LVS
     - clean (DRC 495 s)
     - clean (DRC 3,392 s)
   * - IR drop
     - 0.162%
     - 0.277% (``VDD``), 0.274% (``VSS``); 0.440% in all, pass
   * - clock at the registers, slow
     - latency 1.48 ns, skew 0.18 ns
     - latency 3.02 ns, skew 0.71 ns, port skew 0.23 ns

Project checks on the same build::

    outline: height / width 1.500, allowed 1.4 to 1.6
    scan: 20 top chains of 502 to 503 flops, 4 sector chains of 394 to 395, Result: PASS
    FOUR STATE PASS
    bist_done rose 5154 cycles after the start (limit 6000) ... Bench: BENCH PASS
    memory report identical to runs/memory_test_report.rst
    hand-off SDC: 3 modes of each level read cleanly; every sector port has a budget
    antenna-strict: pass, 120 marker shapes, 0 nets above 220, 13 nets listed up to 220
    IR drop: bbv_sector 0.162% (1.9 mV) + bbv_top 0.277% (3.3 mV) = 0.440%, limit 3.0%

Flat timing fails::

    clock func slow: clk at the top's registers 3.024 ns, u_sector0 -0.474, u_sector1 -0.415,
                     u_sector2 -0.601, u_sector3 -0.456, flat spread 1.157 ns
    FAIL setup slack -0.322 ns in func at slow      (u_sector3/threshold_q[8] to scan_out[14])
    FAIL u_sector2 clk arrival -0.601 ns from the top's (2.423 against 3.024), beyond 0.5 ns
    FAIL hold slack -0.003 ns in func at fast       (scan_in[11] to u_matcher.cluster_data[448])

The sectors' registers are early because the tree stage aims each sector
clock pin at the top registers' mean less 1.447 ns, the sector view's late,
derated insertion delay, while the flat netlist puts the sector's own tree
at about 1.19 ns (2.583 ns at ``u_sector0``'s registers against 1.39 ns at
its pin on the build of 7b827b8), and routing left the pins 0.1 to 0.34 ns
earlier than the tree stage's estimate. Not fixed in this release.

What is left
------------

- The slew on ``u_snap1`` ``A_BIST_EN``: the net feeds both snapshot SRAMs,
  800 um apart, and the string of buffers ends at their centre, so its last
  ``sg13g2_buf_4`` drives 400 um to each pin. A string to each group of far
  loads would end beside each pin. Not built.
- The sector clock offset in flat timing, above.
- The area goal (``signoff/pending``).
