`timescale 1ns / 1ps

// Scan shift through the four chains of the bbv_sector netlist
module scan_sector_tb;

  localparam int CHAINS = 4;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bbv_sector dut (
    .link_data            (32'd0),
    .link_valid           (1'b0),
    .link_start           (1'b0),
    .edge_prev_out_valid  (),
    .edge_prev_out_row    (),
    .edge_prev_out_energy (),
    .edge_prev_in_valid   (1'b0),
    .edge_prev_in_row     (4'd0),
    .edge_prev_in_energy  (12'd0),
    .edge_next_out_valid  (),
    .edge_next_out_row    (),
    .edge_next_out_energy (),
    .edge_next_in_valid   (1'b0),
    .edge_next_in_row     (4'd0),
    .edge_next_in_energy  (12'd0),
    .clk                  (clk),
    .rst_n                (rst_n),
    .run_enable           (1'b0),
    .threshold            (12'd0),
    .map_start            (),
    .map_end              (),
    .clus_valid           (),
    .clus_found           (),
    .clus_data            (),
    .cfg_req              (1'b0),
    .cfg_write            (1'b0),
    .cfg_addr             (9'd0),
    .cfg_wdata            (32'd0),
    .cfg_ack              (),
    .cfg_rdata            (),
    .bist_start           (1'b0),
    .bist_done            (),
    .bist_fail            (),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  `include "scan_shift.svh"

endmodule
