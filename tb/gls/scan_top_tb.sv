`timescale 1ns / 1ps

// Scan shift through the twenty chains of the bbv_top netlist, sectors included
module scan_top_tb;

  localparam int CHAINS = 20;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bbv_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .link0_data    (32'd0),
    .link0_valid   (1'b0),
    .link0_start   (1'b0),
    .link1_data    (32'd0),
    .link1_valid   (1'b0),
    .link1_start   (1'b0),
    .link2_data    (32'd0),
    .link2_valid   (1'b0),
    .link2_start   (1'b0),
    .link3_data    (32'd0),
    .link3_valid   (1'b0),
    .link3_start   (1'b0),
    .veto_word     (),
    .veto_valid    (),
    .summary_data  (),
    .summary_valid (),
    .reg_clk       (1'b0),
    .reg_rst_n     (rst_n),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_done     (),
    .bist_fail     ()
  );

  `include "scan_shift.svh"

endmodule
