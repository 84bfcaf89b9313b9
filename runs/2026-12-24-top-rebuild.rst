Top rebuilt at 40f1ffa: register port and counters mended
=========================================================

Three defects were found in the top's RTL after it had been laid out (design
review rows 29 to 31): a write ended by a core reset could be performed
after the reset, the core reset cleared the port's acknowledge synchronizer
between port edges, and a counter clear could split one map's counts. The
mends are in 40f1ffa, and the top was laid out again from its RTL rather
than patched, since both levels rebuild in about two hours. The sector's
RTL did not change.

The build ran in the working checkout with an empty build folder at 8
threads. The sector was built at c5ecfa2, whose sector inputs are those of
40f1ffa, and the top at 40f1ffa. Later commits change only the bench,
documents and sign-off settings, none of them a flow input. The steps ran as
separate targets, not as one ``make signoff``.

How the build ran
-----------------

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - event
   * - 23:06 to 23:16
     - the sector through GDS and its views (detailed route 6 min)
   * - 23:16 to 23:31
     - the top's synthesis, placement, clock tree and global route
       (overflow 6, against 123 in the build of a9180de)
   * - 23:31 to 00:15
     - the top's detailed route, 44 min, 0 markers
   * - 00:15 to 00:44
     - the ECO rounds: the sector clock pins (1 buffer), setup (224 cells),
       hold in func (1) and in shift (86)
   * - 00:44 to 01:04
     - the last ECO stage: setup rounds of 25 and 0 cells, the edits run
       again (0 cells), one last setup round, then the GDS
   * - 01:09 to 01:22
     - hand-off views and their SDC check, budgets, scan, four-state, MBIST,
       memory report and outline, all passing
   * - 01:09 to 01:27
     - a first top sign-off, stopped: slack and electrical passed, and
       failed only because the pending list still held their rows
   * - 01:27 to 02:37
     - the top's sign-off again, with those rows removed: SIGNOFF OPEN,
       30 passed, only the area goal open (DRC 3,303 s)
   * - 01:45
     - the sector's sign-off again on the final bench, SIGNOFF PASS
   * - 02:41 to 02:46
     - flat timing, on the top's sign-off extraction, and the IR sum;
       ``signoff run --release`` on the sector, SIGNOFF PASS

The sector's sign-off at 23:16 failed on the bench, since the bench's
``core_reset`` run still checked the old statement of a core reset during an
access (below). Its layout checks passed. It ran again with the new bench at
23:47 and at 01:45.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - ``bbv_sector``
     - ``bbv_top``
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 30 passed; open: goals (die area)
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed
     - not run: it fails on the open area goal
   * - setup, slow corner, func and mbist
     - +0.041 ns
     - +0.051 ns (-0.049 ns in the build of a9180de)
   * - hold, fast corner
     - +0.052 ns
     - +0.056 ns in func and mbist, +0.026 ns in shift
   * - slew, capacitance, fanout
     - pass
     - pass
   * - DRC, LVS
     - clean (DRC 547 s)
     - clean (DRC 3,303 s)
   * - IR drop
     - 0.162%
     - 0.305% (``VDD``), 0.282% (``VSS``); 0.468% in all, pass
   * - clock at the registers, slow
     - latency 1.48 ns, skew 0.18 ns
     - latency 2.78 ns, skew 0.24 ns, port skew 0.057 ns
   * - global route overflow, router markers
     - 0, 0
     - 6, 0

The sector came out as in the builds of a9180de and c7cfea5, to the
picosecond.

What the mends changed at the pins
----------------------------------

The bench now has the three failing cases of the defects, each seen to fail
on the RTL before the mends (c5ecfa2) and to pass on 40f1ffa:

.. list-table::
   :header-rows: 1

   * - case
     - c5ecfa2
     - 40f1ffa
   * - ``CTRL`` = 1 written, 15 ns core reset 50.1 to 105.1 ns after
       ``reg_req`` (23 points)
     - 23 ended with ``CTRL`` = 1
     - 23 ended with ``CTRL`` = 0
   * - ``COUNT_CLEAR`` swept over the counting of one vetoed pair
     - split at 1 of 16 positions (``MAP_COUNT`` 0, ``VETO_COUNT0`` 1)
     - 0 split
   * - the same with 96 pairs, 33 dropped
     - split at 3 of 16 positions
     - 0 split
   * - ``make reg-port-check``, inputs of the port's state machine change
       only at port edges
     - 8 errors, ``ack_sync`` changing 2 ns after an edge
     - pass, 5 resets with an acknowledge pending

One outcome changed on purpose. Without the asynchronous clear, an
acknowledge that is already crossing when a core reset begins is taken as
performed if the port has not yet seen the reset. The bench's
``task_core_pulse`` had required every access in flight at a reset to end as
lost, and two of its cases now ended otherwise::

    84651 ns core reset pulse 24 cycles into a write: access performed before the reset, reg_ack 62.7 ns after the reset began
    90801 ns core reset pulse 20 cycles into a  read: access performed before the reset, reg_ack 87.7 ns after the reset began

No synchronous port can end these, because it learns of the reset two port
edges late. The interface now states the case (at most two port cycles
between the reset and ``reg_ack``), and the task checks that bound. A review
of the mends (design review rows 32 and 33) found that the bound can be
reached exactly when the reset falls on a port edge, and that in test mode a
register-port reset shorter than a ``clk`` cycle can pass an abandoned
access's acknowledge to the next access, as before the mends. The second is
not mended; the interface now requires the reset to last a ``clk`` cycle in
test mode.

The top's slack and electrical misses
-------------------------------------

The build of a9180de missed setup by 0.049 ns at ``scan_out[8]`` and slew by
17 ps at ``_45166_/B1``. The ECO scripts of dcd14ed read the extraction
before the constraints and run the last stage's edits again after its setup
rounds. This is the first full build with them, and both checks pass: setup
and hold in every mode and corner, and no pin over a slew, capacitance or
fanout limit. The first sign-off run failed only because the pending list
still held the two rows::

    FAIL  electrical   28 of 29 items passed
            fail pending/*: nothing fails under the pending row bbv_top:electrical: remove the row
    FAIL  slack        60 of 61 items passed
            fail pending/*: nothing fails under the pending row bbv_top:slack: remove the row

The sector clock pins
---------------------

Flat timing fails on one figure: ``u_sector2``'s registers see ``clk``
0.747 ns after the top's at the slow corner, where 0.5 ns is allowed::

    clock func slow: clk at the top's registers 2.780 ns, u_sector0 +0.078, u_sector1 +0.284,
                     u_sector2 +0.747, u_sector3 +0.136, flat spread 0.961 ns
    clock func fast: clk at the top's registers 1.220 ns, u_sector0 +0.111, u_sector1 +0.287,
                     u_sector2 +0.451, u_sector3 +0.140, flat spread 0.546 ns

Setup (+0.052 ns) and hold (+0.005 ns at the fast corner) pass in every
mode. The hold miss of the build of a9180de, at ``scan_in[13]``, is gone.

The cause is in the clock tree stage. It gives each sector pin a tap of its
own and takes the pins in order. Its log shows every pin late against the
target of 1.062 ns::

    u_sector0/clk: clock pin arrival 1.840 ns, target 1.062 ns, at the slow corner, fed from wire21816
    u_sector1/clk: clock pin arrival 2.176 ns, target 1.062 ns, at the slow corner, fed from clkbuf_regs_0_clk
    u_sector2/clk: clock pin arrival 2.448 ns, target 1.062 ns, at the slow corner, fed from clkbuf_1_0_1_clk_regs
    u_sector3/clk: clock pin arrival 1.710 ns, target 1.062 ns, at the slow corner, fed from clkbuf_0_clk_regs

A scratch session on the tree database listed the taps. Only one is early
enough: ``wire21816`` (0.520 ns), the repeater on the clock input, at the
south end of the east strip. The next are the register tree's root buffers
at 0.96 and 1.15 ns. ``u_sector0`` took ``wire21816``, so the three others
were left with taps 0.4 to 0.9 ns later, and the pins hang on 0.9 to 2.4 mm
of unbuffered wire at that stage. After routing, the ECO round could only add
delay, which it did at ``u_sector0`` alone::

    u_sector0/clk: arrival 1.324 ns, now 1.569 ns with 1 buffers, target 1.506 ns (registers 2.770, block 1.264)
    u_sector2/clk: arrival 2.271 ns, now 2.271 ns with 0 buffers, target 1.506 ns (registers 2.770, block 1.264)

In the build of a9180de the tree happened to offer early taps for all four.
The fix is to let the four pins share the earliest tap, which has four loads
of the eight allowed, or to feed them from one buffered branch of the clock
input, and to let the ECO round move a late pin to an earlier tap. It is
not in this build, and the item stays in ``signoff/pending``.


Project checks
--------------

::

    IR drop: bbv_sector 0.162% (1.9 mV) + bbv_top 0.305% (3.7 mV) = 0.468%, limit 3.0%
    scan: 20 top chains of 502 to 507 flops (1.0%), 4 sector chains of 394 to 395, Result: PASS
    four-state: pass
    bist_done rose 5154 cycles after the start (limit 6000), 18 of 18 pass; memory report unchanged
    outline: height / width 1.500, allowed 1.4 to 1.6
    hand-off SDC: 3 modes of each level read cleanly; every sector port has a budget
    antenna-strict: pass, 112 marker shapes, 0 nets above 220, 12 nets listed up to 220

The strict antenna deck no longer lists a net of the top; the sectors' three
nets are listed as before.

The hand-off views were written before the first top sign-off run started,
from the final database, and do not depend on it. In the top's slow Liberty
view ``max_clock_tree_path`` (2.136 ns) is shorter than
``min_clock_tree_path`` (2.501 ns) and than the registers' mean latency
(2.78 ns at sign-off); the build of a9180de gave 3.546 and 2.798 ns. The
timer wrote them; why they changed has not been traced.

Not run: ``make signoff`` as one command, and ``--release`` on the top.
