// Sector configuration slave: link status, BIST results and lookup access.
// Register accesses are answered in the cycle after the request. A lookup
// access is held on lookup_req until the arbiter grants it, and a read then
// waits the two cycles of the lookup read pipeline before it is answered.
module sector_cfg #(
  parameter int CLUSTERS_PER_SECTOR = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        lookup_req,
  output logic        lookup_write,
  output logic [7:0]  lookup_addr,
  output logic [31:0] lookup_wdata,
  input  logic        lookup_grant,
  input  logic [31:0] lookup_rdata,
  input  logic [2:0]  link_error_set,
  input  logic [15:0] bist_result_bank0,
  input  logic [15:0] bist_result_bank1,
  input  logic [15:0] bist_result_bank2,
  input  logic [15:0] bist_result_lookup
);

  localparam logic [8:0] LINK_STATUS = 9'h000;
  localparam logic [8:0] BIST_BANK0 = 9'h001;
  localparam logic [8:0] BIST_BANK1 = 9'h002;
  localparam logic [8:0] BIST_BANK2 = 9'h003;
  localparam logic [8:0] BIST_LOOKUP = 9'h004;

  logic        register_access;
  logic        lookup_access;
  logic [2:0]  link_status;
  logic [2:0]  link_status_clear;
  logic [31:0] register_rdata;
  logic        lookup_read_wait;
  logic        lookup_read_ready;

  assign lookup_access = cfg_req & cfg_addr[8];
  assign register_access = cfg_req & ~cfg_addr[8];

  // The request fields are held until the ack, so they drive the lookup directly
  assign lookup_write = cfg_write;
  assign lookup_addr = cfg_addr[7:0];
  assign lookup_wdata = cfg_wdata;

  // Register read decode
  always_comb begin
    register_rdata = '0;
    case (cfg_addr)
      LINK_STATUS: register_rdata = {29'd0, link_status};
      BIST_BANK0:  register_rdata = {16'd0, bist_result_bank0};
      BIST_BANK1:  register_rdata = {16'd0, bist_result_bank1};
      BIST_BANK2:  register_rdata = {16'd0, bist_result_bank2};
      BIST_LOOKUP: register_rdata = {16'd0, bist_result_lookup};
      default:     register_rdata = '0;
    endcase
  end

  // Link status, write 1 to clear. A new error in the clear cycle is kept.
  assign link_status_clear = (register_access && cfg_write && cfg_addr == LINK_STATUS) ? cfg_wdata[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_status <= '0;
    end else begin
      link_status <= (link_status & ~link_status_clear) | link_error_set;
    end
  end

  // Lookup request and read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_req <= 1'b0;
      lookup_read_wait <= 1'b0;
      lookup_read_ready <= 1'b0;
    end else begin
      if (lookup_access) begin
        lookup_req <= 1'b1;
      end else if (lookup_grant) begin
        lookup_req <= 1'b0;
      end
      lookup_read_wait <= lookup_grant & ~cfg_write;
      lookup_read_ready <= lookup_read_wait;
    end
  end

  // Acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= register_access | (lookup_grant & cfg_write) | lookup_read_ready;
      cfg_rdata <= lookup_read_ready ? lookup_rdata : register_rdata;
    end
  end

endmodule
