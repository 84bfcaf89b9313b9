`timescale 1ns / 1ps

// Bench of top_reg_port alone, with its resets built as in bbv_top and a model of the core side
module reg_port_tb;

  localparam real PORT_PERIOD_NS = 50.0;
  localparam real CORE_PERIOD_NS = 7.5;
  localparam int ACK_LIMIT = 100;
  localparam logic [11:0] PORT_STATUS = 12'hFFF;

  // Clocks and resets
  logic        port_clk = 1'b0;
  logic        clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        rst_n = 1'b1;
  logic        port_rst_n;
  logic        core_rst_n;
  logic        core_reset_at_port_n;

  // Host side
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Core side
  logic        access_start;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done = 1'b0;
  logic [31:0] access_rdata = '0;

  initial forever #(PORT_PERIOD_NS / 2.0) port_clk = ~port_clk;

  initial begin
    #3.1;
    forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;
  end

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (port_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (port_rst_n)
  );

  reset_sync u_core_reset_at_port (
    .clk       (port_clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_at_port_n)
  );

  top_reg_port dut (
    .port_clk             (port_clk),
    .port_rst_n           (port_rst_n),
    .core_reset_at_port_n (core_reset_at_port_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .access_start         (access_start),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata)
  );

  // Core model: access_done one to three cycles after access_start, read data from the address
  int          core_delay = 0;
  int          core_wait = -1;
  int          performed = 0;

  function automatic logic [31:0] read_value(logic [11:0] address);
    return {20'hA5C3E, address};
  endfunction

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_done <= 1'b0;
      core_wait = -1;
    end else begin
      access_done <= 1'b0;
      if (access_start) begin
        core_wait = core_delay;
        core_delay = (core_delay + 1) % 3;
        performed++;
      end else if (core_wait > 0) begin
        core_wait--;
      end else if (core_wait == 0) begin
        access_done <= 1'b1;
        access_rdata <= access_write ? 32'h0 : read_value(access_addr);
        core_wait = -1;
      end
    end
  end

  // Run state
  int          errors = 0;
  bit          watching = 0;
  realtime     port_edge_time = -1.0;
  int          pending_resets = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("%0.1f ns ERROR %s", $realtime, message);
  endfunction

  always @(posedge port_clk) port_edge_time = $realtime;

  always @(negedge reg_rst_n) watching = 1;

  // Inputs of the port's state machine change only at a rising port_clk edge or while port_rst_n
  // is low. A change between edges reaches the state flops through separate cones, a hazard that
  // a two-state simulation does not show. The synchronizers' first stages are not inputs, and the
  // host's request pins come from port_clk flops outside, where static timing covers them.
  function automatic void check_change(string name);
    if (watching) begin
      assert (port_edge_time == $realtime || port_rst_n === 1'b0)
      else fail($sformatf("%s changed between port_clk edges, %0.1f ns after the last one, with the port out of reset",
                          name, $realtime - port_edge_time));
    end
  endfunction

  always @(dut.ack_sync) check_change("ack_sync");
  always @(dut.core_running) check_change("core_running");
  // Left out for a port that has no core_running_q
`ifndef PORT_WITHOUT_RUNNING_Q
  always @(dut.core_running_q) check_change("core_running_q");
`endif
  always @(dut.port_state) check_change("port_state");
  always @(dut.request_age) check_change("request_age");
  always @(dut.access_lost) check_change("access_lost");

  // Core resets that fall with an acknowledge pending at the port
  always @(negedge rst_n) begin
    if (dut.ack_sync === 1'b1 && reg_ack === 1'b0) pending_resets++;
  end

  // Host, driving its pins 1 ns after a port_clk edge
  task automatic host_edge();
    @(posedge port_clk);
    #1.0;
  endtask

  task automatic raise(bit write, logic [11:0] address, logic [31:0] data);
    host_edge();
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic finish(string what, output logic [31:0] data);
    int waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      host_edge();
      waited++;
    end
    data = reg_rdata;
    if (reg_ack !== 1'b1) fail($sformatf("%s: no reg_ack within %0d port cycles", what, ACK_LIMIT));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      host_edge();
      waited++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack stays high", what));
  endtask

  task automatic access(bit write, logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    int          count_at_raise;
    count_at_raise = performed;
    raise(write, address, value);
    finish(what, data);
    if (performed - count_at_raise > 1) fail($sformatf("%s: performed %0d times", what, performed - count_at_raise));
    if (!write && address != PORT_STATUS && data !== read_value(address) && data !== 0)
      fail($sformatf("%s: read %08x", what, data));
  endtask

  task automatic core_pulse(real width_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
  endtask

  // An access with a core reset that falls phase_ns after the acknowledge reached ack_sync, or
  // after reg_ack rose
  task automatic reset_at_ack(real phase_ns, real width_ns, bit at_reg_ack);
    logic [31:0] data;
    string       what;
    what = $sformatf("core reset %0.1f ns after %s", phase_ns, at_reg_ack ? "reg_ack" : "ack_sync");
    raise(0, 12'h001, 0);
    fork
      begin
        if (at_reg_ack) @(posedge reg_ack);
        else @(posedge dut.ack_sync);
        #(phase_ns);
        core_pulse(width_ns);
      end
      finish(what, data);
    join
    if (!at_reg_ack && data !== 0 && data !== read_value(12'h001)) fail($sformatf("%s: read %08x", what, data));
    access(0, PORT_STATUS, 0, "PORT_STATUS");
    access(0, 12'h001, 0, "read after the reset");
  endtask

  // An access with a core reset offset_ns after its request rose
  task automatic reset_after_request(real offset_ns, real width_ns);
    logic [31:0] data;
    string       what;
    what = $sformatf("core reset %0.1f ns after the request", offset_ns);
    raise(1, 12'h001, 1);
    #(offset_ns);
    core_pulse(width_ns);
    finish(what, data);
    access(0, PORT_STATUS, 0, "PORT_STATUS");
  endtask

  initial begin
    #1.0;
    reg_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge port_clk);
    #7.0;
    reg_rst_n = 1'b1;
    #20.0;
    rst_n = 1'b1;
    repeat (4) @(posedge port_clk);

    access(1, 12'h003, 32'h1234, "write");
    access(0, 12'h003, 0, "read");
    access(0, PORT_STATUS, 0, "PORT_STATUS");

    for (int i = 0; i < 5; i++) reset_at_ack(2.0 + 11.5 * i, i % 2 ? 3.0 : 15.0, 0);
    for (int i = 0; i < 3; i++) reset_at_ack(5.0 + 17.0 * i, 15.0, 1);
    for (int i = 0; i < 12; i++) reset_after_request(30.0 + 13.3 * i, 15.0);

    // A port reset in the middle of an access, with the host lowering its request
    raise(0, 12'h002, 0);
    repeat (4) @(posedge port_clk);
    #9.0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (2) @(posedge port_clk);
    #9.0;
    reg_rst_n = 1'b1;
    repeat (3) @(posedge port_clk);
    access(0, 12'h002, 0, "read after a port reset");

    if (pending_resets < 5) fail($sformatf("only %0d core resets fell with an acknowledge pending at the port",
                                            pending_resets));
    $display("%0d core resets fell with an acknowledge pending at the port, %0d accesses performed",
             pending_resets, performed);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
