Both levels rebuilt from a clean folder, and signed off
=======================================================

Runs: ``make abstract-bbv_sector`` and ``make final-bbv_top`` at commit
6ec81a8 with 8 threads, from an empty build folder, then ``make
power-sources-bbv_top``, ``signoff run signoff/bbv_sector.toml -j 6
--record``, ``signoff run signoff/bbv_top.toml -j 11 --record``, ``make
flat-timing``, ``make check-ir-split``, ``make scan-sim four-state mbist-gls
memory-report``. The earlier top databases had been built stage by stage in
scratch folders, so this is the first top that ``make`` alone produced.

Sector
------

The rebuilt sector gave the same figures as the one signed off at 508ce88
(setup +0.130 ns, hold +0.049 ns, 12,144 timed endpoints)::

    SIGNOFF PASS bbv_sector: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its DRC took 502 s.

Top
---

Detailed routing ended with 0 markers (806, 52, 0 in the last rounds). The
ECO rounds resized or added 18 cells in the setup round and changed nothing
in the three hold rounds, and the router cleared them in four rounds (345,
59, 30, 0), as on the database judged in
``2026-12-22-top-wire-model-and-test-clock.rst``::

    ECO round slow:func:setup: 18 cells
    ECO round fast:func:hold: 0 cells
    ECO round fast:shift:hold: 0 cells
    ECO round slow:shift:hold: 0 cells

Sign-off read the same slacks as that database, and its DRC, which had not
finished before, passed after 3,426 s::

    PASS  slack        60 of 60 items passed, 193 s
    PASS  lvs          11 of 11 items passed, 669 s
    PASS  drc          3 of 3 items passed, 3426 s
    SIGNOFF PASS bbv_top: 31 passed; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - bbv_sector
     - bbv_top
     - flat
   * - setup, func and mbist, slow, max RC
     - +0.130
     - +0.064
     - +0.064
   * - setup, func and mbist, fast
     - +0.847
     - +2.825 (mbist)
     - +2.825 (mbist)
   * - setup, shift, slow
     - +26.29
     - +8.22
     - +8.220
   * - hold, func and mbist, fast, min RC
     - +0.049
     - +0.072
     - +0.009 (``scan_in[16]``)
   * - hold, shift, fast
     - +0.049
     - +0.052
     - +0.009 (``scan_in[16]``)
   * - hold, shift, slow
     - +0.171
     - +0.131
     - +0.131

Flat timing across the sector boundary: setup +0.178 ns, hold +0.024 ns.
The sectors' registers are clocked 0.30 to 0.45 ns ahead of the top's at the
slow corner (0.03 to 0.18 ns at the fast one), inside the 0.5 ns allowed.
The flat ``scan_in[16]`` hold figure is timed from the reference register
that the top's constraints pick in the flat netlist; sign-off of the top
alone reads that path at +0.076 ns.

Scripts::

    IR drop: bbv_sector 0.172% (2.1 mV) + bbv_top 0.284% (3.4 mV) = 0.456%, limit 3.0%
    check_ir_split: pass

Scan shift passed on all 20 top chains (502 to 504 flops) and the sector's 4
(394 to 395), the four-state run passed with every control output known
after reset, and MBIST passed on the final netlists, 18 of 18 in 5,154
cycles. The memory-test report written from it is unchanged.

Antenna deck without diode credit
---------------------------------

The kit's antenna deck, changed so that a diode counts only where one is
drawn beside the gate, was run on the top's GDS by hand (KLayout, 16
minutes). It is not part of sign-off. It reports 66 markers: 4 on Metal3, 14
on Metal4 and 16 each on Metal5, TopMetal1 and TopMetal2, with cumulative
ratios from 200.1 to 246.9 against 200. We have not yet traced them to nets.

Not run: ``make signoff`` as one command, and the top's hand-off views
(``make handoff-bbv_top``).
