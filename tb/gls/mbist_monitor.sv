// Monitors of the MBIST run on the netlists, bound into the bench and the SRAM models

// BIST accesses of one port, one line each time its BIST_EN falls
module gls_bist_port_monitor #(
  parameter string MACRO = "",
  parameter string PORT = "A"
) (
  input logic clk,
  input logic enable,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable
);

  string path;
  int    writes = 0;
  int    reads = 0;
  real   first_ns = -1.0;
  real   last_ns = -1.0;

  initial path = $sformatf("%m");

  always @(posedge clk) begin
    if (enable === 1'b1 && memory_enable === 1'b1) begin
      if (first_ns < 0.0) first_ns = $realtime;
      last_ns = $realtime;
      if (write_enable === 1'b1) writes++;
      else if (read_enable === 1'b1) reads++;
    end
  end

  always @(negedge enable) begin
    if (writes + reads > 0)
      $display("BIST_PORT %s macro %s port %s first %0.3f last %0.3f writes %0d reads %0d", path, MACRO, PORT,
               first_ns, last_ns, writes, reads);
    writes = 0;
    reads = 0;
    first_ns = -1.0;
    last_ns = -1.0;
  end

endmodule

// Register accesses, BIST starts and bist_done as the bench's pins see them
module gls_register_monitor (
  input logic        clk,
  input logic        host_clk,
  input logic        rst_n,
  input logic        reg_req,
  input logic        reg_write,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        bist_done
);

  localparam logic [11:0] BIST_CTRL = 12'h020;

  logic req_seen = 1'b0;
  logic ack_last = 1'b0;
  logic done_last = 1'b0;

  always @(posedge host_clk) begin
    if (reg_req && !req_seen && reg_write && reg_addr == BIST_CTRL && reg_wdata[0])
      $display("BIST_START %0.3f", $realtime);
    req_seen <= reg_req;
    if (reg_ack && !ack_last && !reg_write)
      $display("REG_READ %03x %08x %0.3f", reg_addr, reg_rdata, $realtime);
    ack_last <= reg_ack;
  end

  always @(posedge clk) begin
    if (bist_done === 1'b1 && done_last !== 1'b1) $display("BIST_DONE %0.3f", $realtime);
    done_last <= bist_done;
  end

  always @(negedge rst_n) $display("CORE_RESET %0.3f", $realtime);

endmodule

bind bbv_tb gls_register_monitor u_gls_registers (
  .clk       (clk),
  .host_clk  (host_clk),
  .rst_n     (rst_n),
  .reg_req   (reg_req),
  .reg_write (reg_write),
  .reg_addr  (reg_addr),
  .reg_wdata (reg_wdata),
  .reg_ack   (reg_ack),
  .reg_rdata (reg_rdata),
  .bist_done (bist_done)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist gls_bist_port_monitor #(
  .MACRO ("RM_IHPSG13_2P_256x32_c2_bm_bist"),
  .PORT  ("A")
) u_gls_port_a (
  .clk           (A_BIST_CLK),
  .enable        (A_BIST_EN),
  .memory_enable (A_BIST_MEN),
  .write_enable  (A_BIST_WEN),
  .read_enable   (A_BIST_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist gls_bist_port_monitor #(
  .MACRO ("RM_IHPSG13_2P_256x32_c2_bm_bist"),
  .PORT  ("B")
) u_gls_port_b (
  .clk           (B_BIST_CLK),
  .enable        (B_BIST_EN),
  .memory_enable (B_BIST_MEN),
  .write_enable  (B_BIST_WEN),
  .read_enable   (B_BIST_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist gls_bist_port_monitor #(
  .MACRO ("RM_IHPSG13_1P_256x32_c2_bm_bist"),
  .PORT  ("A")
) u_gls_port_a (
  .clk           (A_BIST_CLK),
  .enable        (A_BIST_EN),
  .memory_enable (A_BIST_MEN),
  .write_enable  (A_BIST_WEN),
  .read_enable   (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist gls_bist_port_monitor #(
  .MACRO ("RM_IHPSG13_1P_256x64_c2_bm_bist"),
  .PORT  ("A")
) u_gls_port_a (
  .clk           (A_BIST_CLK),
  .enable        (A_BIST_EN),
  .memory_enable (A_BIST_MEN),
  .write_enable  (A_BIST_WEN),
  .read_enable   (A_BIST_REN)
);
