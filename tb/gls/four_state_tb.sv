`timescale 1ns / 1ps

// Four-state start-up of the bbv_top netlist: no control output may be X or Z after reset
module four_state_tb;

  localparam real CLK_PERIOD_NS = 7.5;
  localparam real REG_PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;
  localparam logic [31:0] ID_VALUE = 32'hBB5E_0401;
  localparam int CONTROLS = 5;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  wire  [15:0] veto_word;
  wire         veto_valid;
  wire  [63:0] summary_data;
  wire         summary_valid;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [19:0] scan_out;
  wire         bist_done;
  wire         bist_fail;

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
    .veto_word     (veto_word),
    .veto_valid    (veto_valid),
    .summary_data  (summary_data),
    .summary_valid (summary_valid),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (1'b0),
    .reg_addr      (12'h000),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #13.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Control outputs, checked at every edge of either clock once reset has acted
  string       names [CONTROLS] = '{"veto_valid", "summary_valid", "reg_ack", "bist_done", "bist_fail"};
  logic [CONTROLS-1:0] controls;
  realtime     first_unknown [CONTROLS];
  int          unknown_count [CONTROLS];
  bit          checking = 0;
  int          errors = 0;

  assign controls = {bist_fail, bist_done, reg_ack, summary_valid, veto_valid};

  initial foreach (first_unknown[i]) first_unknown[i] = -1.0;

  always @(posedge clk or posedge reg_clk) begin
    if (checking) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown_count[i] == 0) first_unknown[i] = $realtime;
          unknown_count[i]++;
        end
      end
    end
  end

  // Negative run: +xforce=NAME drives X onto that output inside the netlist
  string forced;

  task automatic force_unknown(string name);
    if (name == "veto_valid") force dut.veto_valid = 1'bx;
    else if (name == "summary_valid") force dut.summary_valid = 1'bx;
    else if (name == "reg_ack") force dut.reg_ack = 1'bx;
    else if (name == "bist_done") force dut.bist_done = 1'bx;
    else if (name == "bist_fail") force dut.bist_fail = 1'bx;
    else begin
      $display("ERROR no control output %s", name);
      errors++;
    end
    $display("%0.1f ns X forced on %s", $realtime, name);
  endtask

  // One register read of ID, so that reg_ack and reg_rdata switch once
  task automatic read_id();
    int waited = 0;
    @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    #(REG_PERIOD_NS / 4.0);
    if (reg_ack !== 1'b1) begin
      $display("ERROR no reg_ack for a read of ID");
      errors++;
    end else if (reg_rdata !== ID_VALUE) begin
      $display("ERROR ID reads %08x, expected %08x", reg_rdata, ID_VALUE);
      errors++;
    end else begin
      $display("%0.1f ns ID reads %08x", $realtime, reg_rdata);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  function automatic int unknown_bits(logic [63:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++) count += $isunknown(value[i]);
    return count;
  endfunction

  initial begin
    // Both resets low from power-up, then released one after the other
    repeat (1) @(posedge reg_clk);
    checking = 1;
    repeat (RESET_CYCLES - 1) @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst_n = 1'b1;
    $display("%0.1f ns resets released", $realtime);

    repeat (RUN_CYCLES / 2) @(posedge clk);
    if ($value$plusargs("xforce=%s", forced)) force_unknown(forced);
    read_id();
    repeat (RUN_CYCLES / 2) @(posedge clk);
    checking = 0;

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] == 0) begin
        $display("CONTROL %-13s known at every edge", names[i]);
      end else begin
        $display("CONTROL %-13s unknown at %0d edges, first at %0.1f ns", names[i], unknown_count[i],
                 first_unknown[i]);
        errors++;
      end
    end
    $display("DATA veto_word    %0d of 16 bits unknown", unknown_bits(veto_word, 16));
    $display("DATA summary_data %0d of 64 bits unknown", unknown_bits(summary_data, 64));
    $display("DATA reg_rdata    %0d of 32 bits unknown", unknown_bits(reg_rdata, 32));
    $display("DATA scan_out     %0d of 20 bits unknown", unknown_bits(scan_out, 20));
    if (errors == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL %0d errors", errors);
    $finish;
  end

endmodule
