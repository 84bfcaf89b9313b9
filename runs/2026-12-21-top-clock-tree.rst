bbv_top clock tree and the logger's paths
=========================================

Runs: the top's CTS stage (``flow/scripts/cts.tcl``) and the repair after it
(``cts_repair.tcl``), 4 to 6 threads, on the sector's views of the day. The
top's figures here rest on those views and on placement parasitics, so they
are estimates. Slow corner unless stated.

Stock balancing of the sector clock pins
----------------------------------------

With the four sectors' ``clk`` pins left on the clock net, the tree builder
put them on a macro tree of their own and balanced it against the register
tree with a chain of 32 ``sg13g2_buf_16`` (``delaybuf_0_clk`` to
``delaybuf_31_clk``). From the path report after the tree::

     1    0.03    0.10    3.63 ^ delaybuf_31_clk/X (sg13g2_buf_16)
          1.69    0.89    5.01 ^ u_sector0/clk (bbv_sector)
     1    0.12    3.24    8.25 ^ u_sector0/scan_out[2] (bbv_sector)
                         -3.21   slack (VIOLATED)

The sector pin was clocked at 5.01 ns against a register mean of about
2.9 ns, and the sector's own tree adds its insertion delay of about 1.8 ns on
top, so the sector's registers ran about 3.9 ns behind the top's. One buffer
drove two sector pins 500 um apart, hence the 1.69 ns slew.

Fix: the sector pins leave the net for the build. Afterwards each gets a
``sg13g2_buf_16`` beside the pin, fed from the register tree where the
arrival plus the buffer and its wire comes closest to the registers' mean
less the insertion delay read from the sector's slow view. The first choice
takes 0.2 ns a millimetre of wire; later passes use each pin's measured
figure.

.. list-table::
   :header-rows: 1

   * - pin
     - target (ns)
     - first trial (ns)
     - with refinement (ns)
   * - ``u_sector0/clk``
     - 0.893 / 1.082
     - 1.262
     - 1.062
   * - ``u_sector1/clk``
     - 0.893 / 1.082
     - 1.199
     - 1.033
   * - ``u_sector2/clk``
     - 0.893 / 1.082
     - 1.102
     - 1.149
   * - ``u_sector3/clk``
     - 0.893 / 1.082
     - 1.033
     - 1.080

The target moved from 0.893 to 1.082 ns between the two columns because the
first trial still took 0.15 ns off the target for the buffer twice. A first
refinement picked ``clkbuf_0_port_clk``, a buffer behind the register port's
clock mux, for sector 3; the taps are now searched from the ``clk`` port
through buffers only.

Registers late behind the south band
------------------------------------

Clock arrival of the top's registers after the tree, counted in 0.1 ns bins
(``::clock_arrival::latencies`` of the installed ``sdc.tcl``):

.. list-table::
   :header-rows: 1

   * - arrival (ns)
     - 2.7
     - 2.8
     - 2.9
     - 3.0
     - 3.1
     - 3.3 to 3.8
   * - obstruction-aware tree
     - 2
     - 1,002
     - 1,563
     - 546
     - 60
     - 459
   * - ``-balance_levels``
     - 2
     - 1,002
     - 1,563
     - 546
     - 60
     - 459
   * - ``-no_obstruction_aware``
     - 2
     - 85
     - 3,052
     - 456
     - 37
     - 0

The late registers lay in the south band and the east strip's south end,
where the tree detoured round the snapshot SRAMs and the sectors. A late
leaf showed the detour as two long wires::

     5    0.25    0.07    0.44   10.51 ^ wire21385/X (sg13g2_buf_16)
     8    0.03    0.07    0.60   11.11 ^ clkbuf_leaf_405_clk_regs/X (sg13g2_buf_16)

Fix: the tree is built with ``-no_obstruction_aware`` at both levels, and
the legalizer moves any buffer that lands on a macro (243 um at most, the
same as before). With that tree the four sector pins came within 30 to
60 ps of their targets, but sector 3 stayed 0.26 ns late, because no tap
near its pin had the arrival it needed.

The logger after the tree
-------------------------

Two single-cycle paths of ``top_snapshot`` met at placement with ideal
clocks and missed after the tree::

    Startpoint: u_snapshot.pending[0]$_DFFE_PN0P_
    Endpoint: u_snapshot.record_second[18]$_DFFE_PP_
                                     -1.64   slack (VIOLATED)

    Startpoint: u_snapshot.pending[1]$_DFFE_PN0P_
    Endpoint: u_snapshot.g_budget.budget[3]$_DFFE_PN0P_
                                     -1.71   slack (VIOLATED)

The first ran through both priority levels, the pair-to-cluster OR and the
30-bit cluster mux. The second was the OR of all 96 pending pairs, which
synthesis in area mode built as the tail of the two priority chains, about
20 gates deep. Two RTL changes followed (commits 987692b and 4687e38): the
chosen pair goes into a register and its clusters are fetched in the next
cycle, and each block's pending flag is a register beside the pending pairs.
Both keep one record a cycle and the same records; the eleven bench runs
and the top's mutant runs pass on them.
