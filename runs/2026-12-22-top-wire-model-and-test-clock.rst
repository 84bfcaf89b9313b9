bbv_top: wire model, test clock and hold ECO
============================================

Runs: the top's stages from ``8_cts`` on, with the committed scripts, in a
scratch work folder, 8 threads for every stage but detailed routing (12).
The placement is the one of the previous round
(``2026-12-22-top-detailed-route.rst``), and the sector is the signed-off
one.

Setup: the flow's wire model
----------------------------

The previous round's global-route repair ended at +0.15 ns, and sign-off
then read the pair tests at -1.125 ns on the same cells. We compared the
nets of the worst path three ways: the flow's global-route estimate, the
flow's own extraction of the routed database, and sign-off's slow corner,
which reads that extraction with 12% more capacitance (``*C_UNIT 1.12 PF``)::

    net                                 estimate   extraction   sign-off slow
    u_matcher.cluster_data[88]/Q        205 fF     254 fF       283 fF
    _62797_/Y                           153 fF     196 fF       218 fF

To find the cause we wrote out, for each of the top's 47,557 signal nets,
its global-route length on each layer beside its extracted wire
capacitance, and fitted a capacitance a micron for each layer
(``flow/scripts/wire_rc_lengths.tcl``, ``flow/scripts/fit_wire_rc.py``):

.. list-table::
   :header-rows: 1

   * - layer
     - global route (mm)
     - platform (fF/um)
     - fitted to the extraction (fF/um)
   * - Metal2
     - 1,383
     - 0.169
     - 0.149
   * - Metal3
     - 1,036
     - 0.183
     - 0.162
   * - Metal4
     - 1,262
     - 0.166
     - 0.197
   * - Metal5
     - 508
     - 0.086
     - 0.173
   * - TopMetal1
     - 133
     - none (0)
     - 0.150

The platform's values were correlated on small blocks that route mostly on
Metal2 and Metal3. They give Metal5 half its capacitance, and they set
nothing for TopMetal1, which the estimator then counts as free. The top's
global-route adjustments send its long nets up to those layers, so across
nets longer than 500 um the extraction is 1.24 times the estimate, and
sign-off's slow corner 1.39 times.

Fix: the top's global-route estimates use the fitted capacitances, scaled
by 1.12 at the slow corner and by 0.88 at the fast one as sign-off scales
them (``flow/bbv_top/wire_rc.tcl``, written by ``make wire-rc-bbv_top``
from the routed database of the previous round). TopMetal1 takes its
sheet resistance over its minimum width. The sector keeps the platform's
values, with which it closed.

Hold in shift: the test clock's delay buffers
---------------------------------------------

In shift the register port's flops take ``clk`` through the port's clock
mux. Sign-off's path shows that the tree builder had put 27 delay buffers
on the mux's ``clk`` input, so those flops were clocked 1.9 ns after the
core flops in shift, and every chain hop from a core flop into the port
missed hold::

    delaybuf_0_clk/X (sg13g2_buf_16) ... delaybuf_26_clk/X    3.19 ns
    u_port_clock.u_mux/X (sg13g2_mux2_2)                     3.93 ns
    u_reg_port.reg_rdata[21]$_DFFE_PN0P_/CLK                 4.38 ns

Those buffers count only in shift, since in functional and MBIST operation
the mux passes ``reg_clk``. Fix: the tree stage takes delay buffers off a
clock mux's ``clk`` input, nearest the mux first, until the flops behind the
mux, reached through that input, meet the core registers' mean arrival at
the slow corner (``flow/scripts/cts.tcl``)::

    u_port_clock.u_mux: 20 of 27 delay buffers taken off its core clock input; flops behind it 4.482 ns, now 2.567 ns, core registers 2.413 ns, at the slow corner

Global route, before and after
------------------------------

.. list-table::
   :header-rows: 1

   * - global route, flow estimate
     - previous round (platform values)
     - this round (fitted values)
   * - setup before repair, slow
     - -0.91 ns
     - -1.45 ns after the electrical repair
   * - electrical repair
     - 34 buffers in 37 nets
     - 148 buffers in 144 nets, 13 cells resized
   * - setup repair
     - 19 cells resized, 1 buffer
     - 173 cells resized, 32 buffers
   * - setup after repair, func, ``scan_en`` held
     - +0.15 ns
     - +0.12 ns
   * - hold after repair, both corners
     - +0.07 ns
     - +0.10 ns
   * - overflow, wirelength
     - 0, 4,886,719 um
     - 0, 4,885,264 um

The repair ended 0.03 ns short of its 0.15 ns margin, on ``scan_en`` paths
into the register port, which the flow leaves free and sign-off holds. The
rest of its 97 remaining endpoints are such paths.

In shift, with one corner a session, the port's flops came within 0.15 ns
of the core registers' mean at both corners. Every chain hop into the port
then met hold (+0.46 ns slow, +0.15 ns fast), and four hops out of it, into
the snapshot SRAMs' read-data flops, read -0.06 ns at the fast corner. With
both corners in one session the flow gives the port's generated clock the
slow corner's latency at the fast corner too (``clk`` input 0.23 ns,
``clkbuf_0_clk`` 0.50 ns, as at the slow corner), so it read the hops into
the port at -1.07 ns. Any hold repair in shift therefore has to run one
corner a session, which the ECO below does.

Detailed routing took the same five rounds as before (25,373, 9,988, 9,141,
529, 20, then 3, 3, 0), and one round of diodes cleared 79 antenna nets.

Sign-off of the routed database, before the ECO
------------------------------------------------

``signoff run signoff/bbv_top.toml --record --out build/signoff/bbv_top_r2``
(``-j 8``) on this database, with the ECO stage passing it on unchanged::

    FAIL  electrical   28 of 29 items passed, 502 s
            fail pending/*: nothing fails under the pending row bbv_top:electrical: remove the row
    OPEN  slack        58 of 60 items passed, 507 s
            fail setup/func/slow_1p08V_125C: -0.22902 ns (at least 0), u_reg_port.access_addr[9]$_DFFE_PP_/Q to u_regs.access_rdata[10]$_DFFE_PP_/D; 6 of 8286 endpoints miss, by 0.3255 ns in all

The pair tests, the shift hold and every slew and capacitance limit now
pass. Six register readback paths miss. Their worst stage is a one-size
cell driving a long wire in the south band::

     1  106.4521    1.9071    1.6095    7.7944 v _46599_/Y (sg13g2_nand4_1)
     1   64.5304    1.1810    1.5204    9.3148 ^ _46606_/Y (sg13g2_o21ai_1)

The flow's own extraction read this database at +0.26 ns setup; sign-off's
12% more capacitance at the slow corner is what these two edges are most
sensitive to.

ECO on the routed database
--------------------------

The sector's ECO, resizing and rebuffering on the whole routed top, had
made the top worse in the previous round. The top's ECO is now a set of
rounds, each an openroad session with one corner loaded, on an extraction
of the database it starts from, scaled as sign-off scales it
(``flow/scripts/eco_round.tcl``, ``ECO_ROUNDS`` in the top's
``config.mk``): setup in func at the slow corner, then hold in func at the
fast corner and in shift at both. The setup round resizes with the
footprint kept and never removes a buffer, swaps pins or clones a gate,
since each of those would leave routed wire on a net that lost a pin. Where
a one-size cell on a path that still misses drives an edge slower than
0.8 ns, a ``sg13g2_buf_4`` beside it takes the whole net. Only new and
resized cells move while legalizing. We first tested the rounds on the
previous round's database, where the shift hold round put 147 delay cells
on 58 hops and rerouted them in four router rounds (502, 96, 84, 0).

On this database::

    [INFO RSZ-0051] Resized 16 instances: 16 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    _46599_/Y: 1.907 ns, buffered
    _46606_/Y: 1.069 ns, buffered
    Slow drivers buffered: 2
    worst slack max 0.06

The 18 cells moved 7.6 um at most, the router took four rounds (345, 59,
30, 0 markers) and the antenna check found nothing. The hold rounds read
+0.06 ns (func, fast), +0.05 ns (shift, fast) and +0.13 ns (shift, slow)
and changed nothing.

Sign-off after the ECO
----------------------

A first whole run on the ECO'd database (``--out
build/signoff/bbv_top_r3``) passed every timing and electrical item, and
failed only on the pending rows that no longer had a miss under them
(``nothing fails under the pending row bbv_top:slack: remove the row``).
We removed those rows, stopped it, and ran it again as
``signoff run signoff/bbv_top.toml -j 8 --record`` at commit f37ca8a.

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - cf808f5, no ECO
     - aa50575, hold rounds only
     - f37ca8a, setup round
   * - setup, func and mbist, slow, max RC
     - -1.125 (95 endpoints)
     - -0.229 (6 endpoints)
     - +0.064
   * - setup, shift, slow
     - met
     - +8.22
     - +8.22
   * - hold, func and mbist, fast, min RC
     - met
     - +0.072
     - +0.072
   * - hold, shift, fast
     - -0.670 (56 endpoints)
     - +0.052
     - +0.052
   * - hold, shift, slow
     - -1.391
     - +0.131
     - +0.131
   * - slew and capacitance pins over the limit, slow
     - 14 and 11
     - 0
     - 0

The worst setup path is again in the pair tests
(``u_matcher.cluster_data[212]`` to ``u_matcher.pair_matched[77]``), and
the worst hold is a chain hop from the register port's reset synchronizer
into the snapshot SRAMs' read-data flops in shift.

Flat timing across both levels (``make flat-timing`` on this run's netlist
and parasitics) passed in all six sessions: setup +0.064 ns (func and
mbist, slow), hold +0.009 ns (every mode, fast, on ``scan_in[16]`` into
its first flop, which the script times from the reference register that
the top's constraints pick in the flat netlist; sign-off of the top alone
reads that path at +0.076 ns), across the sector boundary setup +0.178 ns
and hold +0.024 ns. The sectors' registers are clocked 0.30 to 0.45 ns
ahead of the top's at the slow corner and 0.03 to 0.18 ns at the fast one,
inside the 0.5 ns allowed.

The gate-level runs on this netlist passed: scan shift through all 20
chains (502 to 504 flops), the four-state start-up, and MBIST with and
without injected faults (18 of 18 instances in 5,154 cycles). The
memory-test report written from that run is unchanged.
