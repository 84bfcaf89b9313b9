`timescale 1ns / 1ps

// Self-checking bench of bbv_top, driven by the case files of model/gen_cases.py
module bbv_tb;

  import bbv_tb_faults::*;

  localparam real REG_PERIOD_NS = 50.0;
  localparam int LATENCY_LIMIT = 33;
  localparam int MBIST_LIMIT = 6000;
  localparam int ACCESS_LIMIT = 200;

  // Register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] SNAP_INDEX = 12'h019;
  localparam logic [11:0] SNAP_WORD0 = 12'h01A;
  localparam logic [11:0] BIST_CTRL = 12'h020;
  localparam logic [11:0] BIST_STATUS = 12'h021;
  localparam logic [11:0] BIST_SNAP0 = 12'h022;
  localparam logic [11:0] PORT_STATUS = 12'hFFF;
  localparam logic [11:0] SECTOR0_BIST_BANK0 = 12'h201;

  // Clocks, resets and pins
  real         period_ns;
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        host_clk;
  real         host_period_ns = REG_PERIOD_NS;
  int          host_ratio = 1;
  logic [31:0] link_data [4];
  logic [3:0]  link_valid = '0;
  logic [3:0]  link_start = '0;
  logic [15:0] veto_word;
  logic        veto_valid;
  logic [63:0] summary_data;
  logic        summary_valid;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;
  logic        bist_done;
  logic        bist_fail;

  bbv_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .link0_data    (link_data[0]),
    .link0_valid   (link_valid[0]),
    .link0_start   (link_start[0]),
    .link1_data    (link_data[1]),
    .link1_valid   (link_valid[1]),
    .link1_start   (link_start[1]),
    .link2_data    (link_data[2]),
    .link2_valid   (link_valid[2]),
    .link2_start   (link_start[2]),
    .link3_data    (link_data[3]),
    .link3_valid   (link_valid[3]),
    .link3_start   (link_start[3]),
    .veto_word     (veto_word),
    .veto_valid    (veto_valid),
    .summary_data  (summary_data),
    .summary_valid (summary_valid),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Run state
  string       test_name;
  int          errors = 0;
  int          n_clusters = 0;
  longint      cycle = 0;
  bit          checking = 0;
  bit          port_checking = 0;
  bit          run_possible = 0;
  bit          port_busy = 0;

  `include "bbv_tb_case.svh"
  `include "bbv_tb_port.svh"
  `include "bbv_tb_stream.svh"
  `include "bbv_tb_counts.svh"
  `include "bbv_tb_tasks.svh"

  bit          finished = 0;

  int          message_count [string];

  // Each message is printed a few times; the run ends after many errors
  function automatic void fail(string message);
    if (finished) return;
    errors++;
    if (!message_count.exists(message)) message_count[message] = 0;
    message_count[message]++;
    if (message_count[message] <= 3) $display("%0d ns ERROR %s", $time, message);
    if (message_count[message] == 3) $display("%0d ns (further errors of this kind are counted only)", $time);
    if (errors >= 500) finish_run();
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    if (test_name == "workload" && veto_count > 1)
      $display("FIGURE cycles_per_map %0.1f", real'(veto_last_cycle - veto_first_cycle) / (veto_count - 1));
    if (access_cycles_min < 1000000) $display("fastest register access %0d clk cycles", access_cycles_min);
    if (race_first + race_later > 0)
      $display("races: %0d maps took the model's first outcome, %0d another", race_first, race_later);
    if (race_old + race_new > 0) $display("snapshot races: %0d old records, %0d new", race_old, race_new);
    if (latency_count > 0) $display("FIGURE latency_cycles %0d", latency_worst);
    if (mbist_runs > 0) $display("FIGURE mbist_cycles %0d", mbist_worst);
    if (violations > 0) $display("%0d SRAM rule violations", violations);
    errors += violations;
    foreach (message_count[message]) begin
      if (message_count[message] > 3) $display("%0d errors: %s", message_count[message], message);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // Clocks: reg_clk starts at an odd phase so that its edges walk against clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #13.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // In test mode the register port runs on clk, and so does the host
  assign host_clk = test_mode ? clk : reg_clk;

  // A core reset cuts a BIST at once. The SRAM models allow that BIST_EN fall until the
  // first clk edge after the reset ends.
  logic        rst_n_at_edge = 1'b0;

  always @(posedge clk) rst_n_at_edge <= rst_n;

  always @(negedge rst_n) bbv_tb_faults::reset_window = 1'b1;

  always @(negedge clk) begin
    if (rst_n && rst_n_at_edge) bbv_tb_faults::reset_window = 1'b0;
  end

  // Watchdog
  initial begin
    #(4ms);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Protocol rules seen at the pins
  assert property (@(posedge host_clk) disable iff (!reg_rst_n || !port_checking)
                   $rose(reg_ack) |-> $past(reg_req))
    else fail("reg_ack rose without reg_req");
  assert property (@(posedge host_clk) disable iff (!reg_rst_n || !port_checking)
                   reg_ack && reg_req |=> reg_ack)
    else fail("reg_ack fell while reg_req was high");
  assert property (@(posedge host_clk) disable iff (!reg_rst_n || !port_checking)
                   !$isunknown(reg_ack) && (!reg_ack || !$isunknown(reg_rdata)))
    else fail("unknown value on the register port");
  assert property (@(posedge clk) disable iff (!rst_n || !checking)
                   !$isunknown({veto_valid, summary_valid, bist_done, bist_fail}))
    else fail("unknown control output");
  assert property (@(posedge clk) disable iff (!rst_n || !checking)
                   !veto_valid || !$isunknown({veto_word, summary_data}))
    else fail("unknown veto word or summary");
  assert property (@(posedge clk) disable iff (!rst_n || !checking)
                   veto_valid == summary_valid)
    else fail("veto_valid and summary_valid differ");

  // Reset values while each reset is held. We check a tenth of a cycle after the reset falls,
  // since some pulses fall on the very edge at which the outputs are sampled.
  realtime     core_reset_time = 0.0;
  realtime     port_reset_time = 0.0;

  function automatic void check_core_reset_values();
    if (checks_on && !rst_n && {veto_valid, summary_valid, bist_done, bist_fail} !== 4'b0000)
      fail($sformatf("veto_valid %b, summary_valid %b, bist_done %b, bist_fail %b during a core reset",
                     veto_valid, summary_valid, bist_done, bist_fail));
  endfunction

  function automatic void check_port_reset_values();
    if (checks_on && !reg_rst_n && reg_ack !== 1'b0) fail("reg_ack is not low during a register-port reset");
  endfunction

  always @(negedge rst_n) begin
    core_reset_time = $realtime;
    #(period_ns / 10.0);
    check_core_reset_values();
  end

  always @(negedge reg_rst_n) begin
    port_reset_time = $realtime;
    #(period_ns / 10.0);
    check_port_reset_values();
  end

  always @(negedge clk) begin
    if ($realtime - core_reset_time >= period_ns / 10.0) check_core_reset_values();
  end

  always @(negedge host_clk) begin
    if ($realtime - port_reset_time >= period_ns / 10.0) check_port_reset_values();
  end

  // Main sequence
  initial begin
    logic [31:0] id;
    string       path;
    foreach (link_data[k]) link_data[k] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, clock period %0.3f ns", test_name, period_ns);

    reset_both();
    read_register(ID, id);
    n_clusters = int'(id[15:8]);
    if (id[31:16] != 16'hBB5E || id[7:0] != 8'h01 || n_clusters < 2 || n_clusters > 4) begin
      fail($sformatf("ID reads %08x", id));
      finish_run();
      wait (0);
    end
    $display("CLUSTERS_PER_SECTOR %0d", n_clusters);

    if (!$value$plusargs("case=%s", path)) path = $sformatf("tests/cases/%s_n%0d.txt", test_name, n_clusters);
    if (!read_case(path)) begin
      finish_run();
      wait (0);
    end
    run_script();
    if (stream_running) fail("script ended with a stream running");
    finish_run();
  end

endmodule
