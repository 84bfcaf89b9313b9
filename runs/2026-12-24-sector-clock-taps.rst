Top laid out again from its clock tree: sector clock taps and the views' tree paths
==================================================================================

Release 1.2 (40f1ffa) met setup and hold across both levels, but flat timing
put ``u_sector2``'s registers 0.747 ns behind the top's at the slow corner,
where 0.5 ns is allowed (``2026-12-24-top-rebuild.rst``). The tree stage gave
each sector clock pin a tap of its own and took the tap out of the list; only
the clock input repeater, ``wire21816`` at 0.520 ns, was early enough, and
``u_sector0`` took it. The ECO clock round could only add delay, and no stage
failed on a late pin. The top's slow Liberty view of that build also gave
``max_clock_tree_path`` (2.136 ns) below ``min_clock_tree_path`` (2.501 ns).

The mends are in 430b460 and 8eda095, the views' check in 8786f4d. The
build described here ran in the working checkout at 8 threads, on the build
folder of release 1.2, so that make reran what those commits changed: the
sector from its clock tree (its database and views came out byte-identical)
and the top from its clock tree. Its flow inputs are those of 8eda095;
b0dd6ab changes a comment of ``abstract.tcl``.

What changed in the flow
------------------------

- ``flow/scripts/block_clock.tcl`` (new): the taps of the core clock tree,
  each with its free loads under the fanout limit of 8, and the choice of a
  tap, shared by the tree stage and the ECO. A pin takes the tap that comes
  closest to its target without passing it by more than 50 ps, else the
  earliest: an early pin can be delayed later, a late one cannot.
- ``cts.tcl``: sector pins may share a tap while its net has free loads.
- ``eco_round.tcl``, clock round: on the extraction, a pin late by more than
  0.2 ns first loses the delay buffers of earlier rounds, else moves to an
  earlier tap; a delay buffer that takes a pin no closer to its target is
  taken out again; a pin that ends more than 0.5 ns off stops the round.
- ``eco.tcl``: a clock round repeats on a fresh extraction until one changes
  nothing, at most three passes.
- ``eco_fix.tcl``: the edits session checks every sector clock pin on its
  fresh extraction first and stops at more than 0.5 ns.
- ``abstract.tcl``: the views' ``min_`` and ``max_clock_tree_path`` are the
  earliest and latest arrival at any register, a block's own clock tree path
  added to its pin's arrival, without the constraints' derating, as the
  timing model's other arcs. ``write_timing_model`` chose the latest
  register by its latency with the sector's internal tree and then wrote the
  sector pin's arrival alone.
- ``make check-views`` (new, in ``make signoff``): both arcs on every view's
  ``clk`` pin, and the shortest no longer than the longest.

Each piece was first run on release 1.2's databases, in scratch folders:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - new ``cts.tcl`` on release 1.2's detailed placement
     - all four pins on ``wire21816``; estimated 1.980, 1.922, 1.764 and
       1.503 ns against the target of 1.062 ns (placement estimates)
   * - new clock round on release 1.2's routed database, pass 1
     - ``u_sector1`` and ``u_sector2`` moved to ``wire21816``, one delay
       buffer at ``u_sector0`` (+0.063 ns)
   * - the same, pass 2, on the new extraction
     - registers' mean 2.770 to 2.595 ns, since the tree's branches lost
       the long wires; ``u_sector0`` +0.368 ns behind its delay buffer,
       ``u_sector1`` +0.088, ``u_sector2`` +0.021, ``u_sector3`` +0.223 and
       moved. The delay buffer stayed, which 8eda095 mends: run again with
       it, the pass took the buffer out (estimated +0.113 ns)
   * - ``eco_fix.tcl``'s check on release 1.2's ``12_eco.odb``
     - fails: ``u_sector2`` +0.761 ns (``u_sector0`` +0.064, ``u_sector1``
       +0.297, ``u_sector3`` +0.163)
   * - new ``abstract.tcl`` on release 1.2's final database
     - slow view: max 2.136 to 3.618 ns, min 2.501 ns (rise); fast view:
       max 1.178 to 1.844 ns, min 1.186 ns; the sector's views
       byte-identical to the timer's
   * - ``check-views`` on release 1.2's top views
     - fails at all three corners (slow min 2.501 over max 2.136 ns, fast
       1.186 over 1.178, typical 1.645 over 1.516)

One scratch pass of the clock round stopped with ``can't read "name"``, and
the first run of this build's last ECO stage with ``incomplete command at
end of file``. In both, ``eco_round.tcl`` had been edited while a session
was running it. OpenROAD reads a script as it runs it: a scratch script
of 150 kB, rewritten during a 3 s pause near its start, went on to print
the new file's last line. The session went on in the new text at the old
offset. The stage was run again from its start with the file untouched.

How the build ran
-----------------

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - event
   * - 03:43 to 03:53
     - the sector from its clock tree to its views; database and views
       byte-identical to release 1.2's
   * - 03:53 to 04:01
     - the top's clock tree, its repair and global route (overflow 7)
   * - 04:01 to 04:58
     - the top's detailed route, 57 min, 0 markers
   * - 04:58 to 05:38
     - the ECO rounds: the clock round (no change, below), setup (286
       cells), hold in func (0) and in shift (56)
   * - 05:38 to 06:09
     - the last ECO stage, stopped in its third setup round by the edit
       described above
   * - 06:26 to 07:05
     - the last ECO stage again, the GDS and the views (the sector's final
       stage and views ran again first, on the changed ``eco_round.tcl``
       stamp, and came out byte-identical)
   * - 06:36 to 06:50
     - the sector's sign-off on its GDS of this build: SIGNOFF PASS, 28
       passed
   * - 07:05 to 07:32
     - hand-off, its SDC check, ``check-views`` and its negative case,
       budgets, scan, four-state, MBIST, memory report, outline and the
       strict antenna deck, all passing
   * - 07:05 to 08:04
     - the top's sign-off: SIGNOFF FAIL on slack, goals open (DRC 3,375 s)
   * - 08:05 to 08:14
     - flat timing and the IR sum

The sector clock pins
---------------------

At the tree stage all four pins took ``wire21816``, the clock input
repeater, on placement estimates that put them late::

    u_sector0/clk: clock pin arrival 1.980 ns, target 1.062 ns, at the slow corner, fed from wire21816
    u_sector1/clk: clock pin arrival 1.922 ns, target 1.062 ns, at the slow corner, fed from wire21816
    u_sector2/clk: clock pin arrival 1.764 ns, target 1.062 ns, at the slow corner, fed from wire21816
    u_sector3/clk: clock pin arrival 1.503 ns, target 1.062 ns, at the slow corner, fed from wire21816

On the extraction of the routed top, the ECO's clock round found all four
late and on the earliest tap, so it changed nothing::

    u_sector0/clk: arrival 1.632 ns, now 1.632 ns with 0 buffers, fed from wire21816, target 1.211 ns (registers 2.475, block 1.264), +0.421 ns off
    u_sector1/clk: arrival 1.615 ns, now 1.615 ns with 0 buffers, fed from wire21816, target 1.211 ns (registers 2.475, block 1.264), +0.404 ns off
    u_sector2/clk: arrival 1.547 ns, now 1.547 ns with 0 buffers, fed from wire21816, target 1.211 ns (registers 2.475, block 1.264), +0.336 ns off
    u_sector3/clk: arrival 1.432 ns, now 1.432 ns with 0 buffers, fed from wire21816, target 1.211 ns (registers 2.475, block 1.264), +0.220 ns off

The registers' mean is 2.475 ns, against 2.770 ns in release 1.2: the
tree's own branches no longer drive the long wires to the sector pins, which
now hang on the repeater's net (1.03 pF at sign-off). The last ECO stage's
check read +0.423, +0.406, +0.338 and +0.223 ns on its own extraction,
within the 0.5 ns, and passed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - ``bbv_sector``
     - ``bbv_top``
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 29 passed; failed: slack; open: goals (die area)
   * - setup, slow corner, func and mbist
     - +0.041 ns
     - -0.213 ns, one endpoint (+0.051 ns in release 1.2)
   * - hold, fast corner
     - +0.052 ns
     - +0.060 ns in func and mbist, +0.052 ns in shift
   * - DRC, LVS, electrical
     - clean (DRC 547 s)
     - clean (DRC 3,375 s)
   * - IR drop
     - 0.162%
     - 0.27% (``VDD``), 0.28% (``VSS``); 0.444% in all, pass
   * - clock at the registers, slow
     - latency 1.48 ns, skew 0.18 ns
     - latency 2.47 ns, skew 0.21 ns, port skew 0.070 ns

The one setup miss::

    fail output_setup/func/slow_1p08V_125C: -0.21311 ns (at least 0), u_sector0/scan_out[2] to scan_out[2]; 1 of 137 endpoints miss

The path leaves ``u_sector0`` at 1.706 ns (``wire21816`` 0.561 ns, then
the pin's buffer at the end of the trunk, 1.139 ns), takes 3.364 ns inside
the sector and 2.0 ns of buffers and wire to the south edge, against the
3.0 ns output budget counted from the top registers' mean. With
``u_sector0`` 0.42 ns late, the path loses that time; in release 1.2 the pin
stood +0.078 ns off and the path passed. The three later setup rounds of the
last ECO stage, which only size cells, left it at -0.213 ns.

Flat timing
-----------

::

    clock func slow: clk at the top's registers 2.466 ns, u_sector0 +0.417, u_sector1 +0.400, u_sector2 +0.330, u_sector3 +0.213, flat spread 0.593 ns
    clock func fast: clk at the top's registers 1.097 ns, u_sector0 +0.364, u_sector1 +0.350, u_sector2 +0.301, u_sector3 +0.219, flat spread 0.446 ns
    flat func slow: setup 0.057 ns (TNS 0.000), hold 0.247 ns (TNS 0.000), across sectors setup 0.199 hold 0.585
    flat func fast: setup 2.409 ns (TNS 0.000), hold -0.014 ns (TNS -0.051), across sectors setup 2.409 hold 0.164

The sector clock offsets pass in every mode at both corners. Hold misses at
the fast corner in every mode, worst at ``summary_data[7]`` from
``u_veto.summary_data[7]``, and at two more outputs, while the top's own
sign-off meets hold there. The difference has not been traced. It stays in
``signoff/pending`` as ``flat_timing``, and the setup miss as
``bbv_top:slack``, both added after the sign-off run above.

Project checks
--------------

::

    IR drop: bbv_sector 0.162% (1.9 mV) + bbv_top 0.282% (3.4 mV) = 0.444%, limit 3.0%
    scan: 20 top chains of 502 to 507 flops (1.0%), sector chains of 394 to 395, Result: PASS
    four-state: FOUR STATE PASS
    MBIST took 5154 cycles, 18 of 18 pass; the memory report is unchanged
    outline: height / width 1.500, allowed 1.4 to 1.6
    hand-off SDC: 3 modes of each level read cleanly; every sector port has a budget
    check-views: pass on all six views; slow top view min 2.249, max 2.991 ns (the timer wrote max 1.509)
    antenna-strict: pass, 128 marker shapes, 0 nets above 220, 14 nets listed up to 220

The strict deck now lists two nets of the top, ``net19082`` (200.92) and
``u_regs.written[11]`` (200.28), beside the sectors' three.

A trial of the next step
------------------------

In a scratch folder, a stage after the last ECO stage moved the repeater's
core-tree loads behind a delay buffer and timed the pins before routing.
It read no gain, since the repeater's net kept its extraction while its
pins had moved, and undid the buffer; its incremental route then left a net
unrouted and the trial stopped. A delay of about 0.32 ns, the middle of the
pins' offsets, would centre them. It belongs in the ECO's clock round, ahead
of the setup and hold rounds, with the next pass measuring it on a fresh
extraction. Not run: ``make signoff`` as one command, ``--release`` on
either level.
