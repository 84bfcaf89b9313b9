bbv_sector port budgets
=======================

Func mode
---------

The delays are those of ``bbv_sector.func.sdc``, read with the hand-off netlist,
its SPEF files and the kit's Liberty.
Every group counts from the arrival of clk at ``u_bank1.read_data[30]$_DFF_P_/CLK``,
1.390 ns early and 1.570 ns late at the slow corner with max RC, and
0.602 ns early and 0.686 ns late at the fast corner with min RC.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - min (ns)
     - max (ns)
   * - ``bist_start``, ``cfg_addr[8:0]``, ``cfg_req``, ``cfg_wdata[31:0]``, ``cfg_write``, ``run_enable``, ``threshold[11:0]``
     - in
     - 0.080
     - 5.500
   * - ``edge_next_in_energy[11:0]``, ``edge_next_in_row[3:0]``, ``edge_next_in_valid``, ``edge_prev_in_energy[11:0]``, ``edge_prev_in_row[3:0]``, ``edge_prev_in_valid``
     - in
     - 0.150
     - 5.500
   * - ``link_data[31:0]``, ``link_start``, ``link_valid``
     - in
     - 0.000
     - 3.300
   * - ``rst_n``
     - in
     - 0.150
     - 3.500
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - 0.000
     - 5.000
   * - ``bist_done``, ``bist_fail``, ``cfg_ack``, ``cfg_rdata[31:0]``, ``clus_data[119:0]``, ``clus_found[3:0]``, ``clus_valid``, ``edge_next_out_energy[11:0]``, ``edge_next_out_row[3:0]``, ``edge_next_out_valid``, ``edge_prev_out_energy[11:0]``, ``edge_prev_out_row[3:0]``, ``edge_prev_out_valid``, ``map_end``, ``map_start``
     - out
     - 0.000
     - 6.000
   * - ``scan_out[3:0]``
     - out
     - 0.000
     - 5.000

Shift mode
----------

The delays are those of ``bbv_sector.shift.sdc``, read with the hand-off netlist,
its SPEF files and the kit's Liberty.
Every group counts from the arrival of clk at ``u_bank1.read_data[30]$_DFF_P_/CLK``,
1.390 ns early and 1.570 ns late at the slow corner with max RC, and
0.602 ns early and 0.686 ns late at the fast corner with min RC.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - min (ns)
     - max (ns)
   * - ``bist_start``, ``cfg_addr[8:0]``, ``cfg_req``, ``cfg_wdata[31:0]``, ``cfg_write``, ``run_enable``, ``threshold[11:0]``
     - in
     - 0.080
     - 5.500
   * - ``edge_next_in_energy[11:0]``, ``edge_next_in_row[3:0]``, ``edge_next_in_valid``, ``edge_prev_in_energy[11:0]``, ``edge_prev_in_row[3:0]``, ``edge_prev_in_valid``
     - in
     - 0.150
     - 5.500
   * - ``link_data[31:0]``, ``link_start``, ``link_valid``
     - in
     - 0.000
     - 3.300
   * - ``rst_n``
     - in
     - 0.150
     - 3.500
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - 0.000
     - 12.000
   * - ``bist_done``, ``bist_fail``, ``cfg_ack``, ``cfg_rdata[31:0]``, ``clus_data[119:0]``, ``clus_found[3:0]``, ``clus_valid``, ``edge_next_out_energy[11:0]``, ``edge_next_out_row[3:0]``, ``edge_next_out_valid``, ``edge_prev_out_energy[11:0]``, ``edge_prev_out_row[3:0]``, ``edge_prev_out_valid``, ``map_end``, ``map_start``
     - out
     - 0.000
     - 6.000
   * - ``scan_out[3:0]``
     - out
     - 0.000
     - 12.000

Mbist mode
----------

The delays are those of ``bbv_sector.mbist.sdc``, read with the hand-off netlist,
its SPEF files and the kit's Liberty.
Every group counts from the arrival of clk at ``u_bank1.read_data[30]$_DFF_P_/CLK``,
1.390 ns early and 1.570 ns late at the slow corner with max RC, and
0.602 ns early and 0.686 ns late at the fast corner with min RC.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - min (ns)
     - max (ns)
   * - ``bist_start``, ``cfg_addr[8:0]``, ``cfg_req``, ``cfg_wdata[31:0]``, ``cfg_write``, ``run_enable``, ``threshold[11:0]``
     - in
     - 0.080
     - 5.500
   * - ``edge_next_in_energy[11:0]``, ``edge_next_in_row[3:0]``, ``edge_next_in_valid``, ``edge_prev_in_energy[11:0]``, ``edge_prev_in_row[3:0]``, ``edge_prev_in_valid``
     - in
     - 0.150
     - 5.500
   * - ``link_data[31:0]``, ``link_start``, ``link_valid``
     - in
     - 0.000
     - 3.300
   * - ``rst_n``
     - in
     - 0.150
     - 3.500
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - 0.000
     - 5.000
   * - ``bist_done``, ``bist_fail``, ``cfg_ack``, ``cfg_rdata[31:0]``, ``clus_data[119:0]``, ``clus_found[3:0]``, ``clus_valid``, ``edge_next_out_energy[11:0]``, ``edge_next_out_row[3:0]``, ``edge_next_out_valid``, ``edge_prev_out_energy[11:0]``, ``edge_prev_out_row[3:0]``, ``edge_prev_out_valid``, ``map_end``, ``map_start``
     - out
     - 0.000
     - 6.000
   * - ``scan_out[3:0]``
     - out
     - 0.000
     - 5.000

