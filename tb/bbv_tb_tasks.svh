// Script commands and the sequences that need their own timing

longint      bist_rise_cycle = -1;
longint      bist_fall_cycle = -1;
logic        bist_done_last = 1'b0;
longint      mbist_worst = 0;
longint      mbist_first = -1;
int          mbist_runs = 0;

always @(negedge clk) begin
  if (checking && bist_done && !bist_done_last) bist_rise_cycle = cycle;
  if (checking && !bist_done && bist_done_last) bist_fall_cycle = cycle;
  bist_done_last <= bist_done;
end

task automatic load_lookups(string group);
  int count = 0;
  foreach (lookups[i]) begin
    if (lookups[i].group != group) continue;
    write_register(12'h200 * (lookups[i].sector + 1) + 12'h100 + lookups[i].entry, lookups[i].value);
    count++;
  end
  if (count == 0) $display("%0d ns lookup group %s is empty", $time, group);
endtask

task automatic check_record(int index, logic [31:0] w0, logic [31:0] w1, logic [31:0] w2, logic [31:0] w3);
  logic [31:0] expected_words [4];
  logic [31:0] data;
  expected_words = '{w0, w1, w2, w3};
  lock_port();
  access(1, SNAP_INDEX, index, data);
  for (int w = 0; w < 4; w++) begin
    access(0, SNAP_WORD0 + w, 0, data);
    if (data !== expected_words[w])
      fail($sformatf("record %0d word %0d reads %08x, expected %08x", index, w, data, expected_words[w]));
  end
  unlock_port();
endtask

task automatic poll_register(logic [11:0] address, logic [31:0] value, logic [31:0] mask, int limit);
  logic [31:0] data;
  longint      start = reg_cycle;
  forever begin
    read_register(address, data);
    if ((data & mask) == value) return;
    if (reg_cycle - start > limit * host_ratio) begin
      fail($sformatf("register %03x still reads %08x after %0d port clock cycles", address, data,
                     limit * host_ratio));
      return;
    end
  end
endtask

// MBIST from the start write, performed at the earliest in the cycle when reg_req is taken
task automatic start_bist(output longint start);
  logic [31:0] data;
  bist_rise_cycle = -1;
  access(1, BIST_CTRL, 1, data);
  start = req_seen_cycle;
endtask

task automatic finish_bist(longint start, bit expect_fail);
  longint duration = 0;
  poll_register(BIST_STATUS, 32'h2, 32'h2, 2000);
  if (bist_rise_cycle < 0) begin
    fail("bist_done did not rise");
    return;
  end
  duration = bist_rise_cycle - start;
  mbist_runs++;
  if (duration > mbist_worst) mbist_worst = duration;
  if (mbist_first < 0) mbist_first = duration;
  $display("%0d ns MBIST took %0d cycles", $time, duration);
  if (duration > MBIST_LIMIT) fail($sformatf("MBIST took %0d cycles", duration));
  if (bist_done !== 1'b1) fail("bist_done is low after BIST");
  if (bist_fail !== expect_fail) fail($sformatf("bist_fail is %b, expected %b", bist_fail, expect_fail));
  check_register(STATUS, 0, 32'h3);
  foreach (fault_matches[i]) begin
    if (fault_matches[i] == 0) fail($sformatf("fault %s matched no SRAM", faults[i].instance_glob));
  end
endtask

task automatic task_mbist(bit expect_fail);
  longint      start = 0;
  logic [31:0] data;
  lock_port();
  start_bist(start);
  access(0, BIST_STATUS, 0, data);
  if (data[2:0] !== 3'b001) fail($sformatf("BIST_STATUS reads %08x while BIST runs", data));
  access(0, STATUS, 0, data);
  if (data[1:0] !== 2'b10) fail($sformatf("STATUS reads %08x while BIST runs", data));
  unlock_port();
  finish_bist(start, expect_fail);
endtask

// Results cleared at the start, a second start ignored, lookup and snapshot accesses held
task automatic task_mbist_busy(logic [11:0] address, logic [31:0] value);
  longint      start = 0;
  logic [31:0] data;
  lock_port();
  start_bist(start);
  access(0, SECTOR0_BIST_BANK0, 0, data);
  if (data !== 0) fail($sformatf("BIST_BANK0 of sector 0 reads %08x just after a start", data));
  access(0, BIST_SNAP0, 0, data);
  if (data !== 0) fail($sformatf("BIST_SNAP0 reads %08x just after a start", data));
  unlock_port();
  repeat (1000) @(posedge clk);
  write_register(BIST_CTRL, 1);
  write_register(address, value, 3000);
  if (bist_rise_cycle < 0 || bist_rise_cycle > ack_cycle)
    fail("a lookup write was acknowledged before BIST was done");
  if (mbist_first >= 0 && (bist_rise_cycle - start > mbist_first + 64 || bist_rise_cycle - start < mbist_first - 64))
    fail($sformatf("BIST took %0d cycles with a second start, %0d without", bist_rise_cycle - start, mbist_first));
  check_register(address, value, 32'hFFFFFFFF);

  lock_port();
  start_bist(start);
  unlock_port();
  read_register(SNAP_WORD0, data, 3000);
  if (bist_rise_cycle < 0 || bist_rise_cycle > ack_cycle)
    fail("a snapshot read was acknowledged before BIST was done");
  poll_register(BIST_STATUS, 32'h2, 32'h2, 2000);
endtask

// An access raised while the core is in reset waits for the reset to end
task automatic task_core_hold(logic [11:0] address, logic [31:0] value);
  logic [31:0] data;
  bit          ok = 0;
  lock_port();
  @(negedge clk);
  rst_n = 1'b0;
  run_possible = 0;
  repeat (4) @(posedge host_clk);
  access(0, PORT_STATUS, 0, data);
  if (data[0] !== 1'b1) fail($sformatf("PORT_STATUS reads %08x while the core is in reset", data));
  raise(1, address, value);
  repeat (12) begin
    @(posedge host_clk);
    if (reg_ack) fail("reg_ack while the core is in reset");
  end
  @(negedge clk);
  rst_n = 1'b1;
  await_ack(ACCESS_LIMIT, data, ok);
  if (!ok) fail("an access held during a core reset was never acknowledged");
  finish_access(1, address, value);
  unlock_port();
endtask

// The port sees a core reset up to two port cycles late
localparam real RESET_SEEN_NS = 2.0 * REG_PERIOD_NS;

realtime     ack_rise_time = 0.0;

always @(posedge reg_ack) ack_rise_time = $realtime;

// A two-cycle core reset while an access is in flight
task automatic task_core_pulse(bit write, logic [11:0] address, logic [31:0] value, int delay, bit strict);
  logic [31:0] data;
  logic [31:0] status;
  logic [31:0] status_first;
  logic [31:0] after;
  bit          ok = 0;
  bit          pulsed = 0;
  bit          performed_after = 0;
  bit          performed_before = 0;
  realtime     ack_delay = 0.0;
  string       outcome;
  if (strict && access_cycles_min < 1000000 && access_cycles_min / 2 > delay) delay = access_cycles_min / 2;
  lock_port();
  raise(write, address, value);
  repeat (delay) @(posedge clk);
  #(period_ns / 4.0);
  if (reg_ack) begin
    if (strict) fail("the access ended before the core reset pulse");
  end else begin
    rst_n = 1'b0;
    run_possible = 0;
    repeat (2) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    pulsed = 1;
  end
  await_ack(ACCESS_LIMIT, data, ok);
  if (!ok) fail("an access cut by a core reset was never acknowledged");
  ack_delay = ack_rise_time - core_reset_time;
  finish_access(write, address, value);
  access(0, PORT_STATUS, 0, status);
  status_first = status;
  if (strict && !status[1]) fail($sformatf("PORT_STATUS reads %08x after a core reset cut an access", status));
  if (status[1] && data !== 0) fail($sformatf("an ended access returned %08x", data));
  if (!pulsed && !write && data !== value)
    fail($sformatf("a read returned %08x, expected %08x", data, value));
  access(0, PORT_STATUS, 0, status);
  if (status[1]) fail("PORT_STATUS bit 1 is not cleared by reading it");
  if (pulsed && !status_first[1] && write) access(0, address, 0, after);
  else after = data;
  unlock_port();

  // Acknowledged as performed after a pulse: performed after the reset, or before it when reg_ack
  // rose at most two port cycles after the reset began
  if (pulsed && !status_first[1]) begin
    performed_after = write ? after === value : data === 0;
    performed_before = (write ? after === 0 : data === value) && ack_delay <= RESET_SEEN_NS;
    if (!performed_after && !performed_before && write)
      fail($sformatf("a write acknowledged as performed %0.1f ns after a core reset began left the register at %08x",
                     ack_delay, after));
    if (!performed_after && !performed_before && !write)
      fail($sformatf("a read acknowledged as performed %0.1f ns after a core reset began returned %08x",
                     ack_delay, data));
  end

  if (!pulsed) outcome = "access done first";
  else if (status_first[1]) outcome = "access ended";
  else if (performed_after) outcome = "access performed after the reset";
  else if (performed_before) outcome = "access performed before the reset";
  else outcome = "access performed, neither before nor after the reset";
  if (pulsed) outcome = $sformatf("%s, reg_ack %0.1f ns after the reset began", outcome, ack_delay);
  $display("%0d ns core reset pulse %0d cycles into a %s: %s", $time, delay, write ? "write" : "read", outcome);

  // Only an ended write may be lost
  if (write && status_first[1]) check_either(address, 0, value);
  else if (write && !pulsed) check_register(address, value, 32'hFFFFFFFF);
endtask

// A write of CTRL = 1 with RUN clear, its reg_req raised just after a port clock edge and a core
// reset from offset_ps after that for width_ps. An ended write may have been performed before the
// reset, never after it, so RUN is then clear. The task leaves RUN clear.
task automatic task_ctrl_write_reset(int offset_ps, int width_ps);
  logic [31:0] data;
  logic [31:0] status;
  logic [31:0] status_first;
  logic [31:0] ctrl;
  logic [31:0] run;
  bit          ok = 0;
  bit          early_ack = 0;
  realtime     reset_start;
  realtime     reset_end;
  realtime     ack_delay;
  string       outcome;
  string       point;
  point = $sformatf("core reset %0.1f ns after a CTRL write's reg_req", offset_ps / 1000.0);
  lock_port();
  access(0, CTRL, 0, ctrl);
  if (ctrl !== 0) fail($sformatf("%s: CTRL reads %08x before the write", point, ctrl));

  @(posedge host_clk);
  #1.0;
  reg_addr = CTRL;
  reg_write = 1'b1;
  reg_wdata = 32'h1;
  reg_req = 1'b1;
  req_seen_cycle = cycle;
  #(offset_ps / 1000.0);
  early_ack = reg_ack;
  rst_n = 1'b0;
  run_possible = 0;
  reset_start = $realtime;
  #(width_ps / 1000.0);
  rst_n = 1'b1;
  reset_end = $realtime;
  run_possible = 1;

  await_ack(ACCESS_LIMIT, data, ok);
  if (!ok) fail($sformatf("%s: never acknowledged", point));
  ack_delay = ack_rise_time - reset_start;
  finish_access(1, CTRL, 1);
  access(0, PORT_STATUS, 0, status);
  status_first = status;
  access(0, PORT_STATUS, 0, status);
  access(0, CTRL, 0, ctrl);
  access(0, STATUS, 0, run);
  unlock_port();

  if (status_first[31:2] !== 0 || status[31:2] !== 0)
    fail($sformatf("%s: PORT_STATUS reads %08x and then %08x", point, status_first, status));
  if (status[1] !== 1'b0) fail($sformatf("%s: PORT_STATUS bit 1 is not cleared by reading it", point));
  if (ctrl !== 0 && ctrl !== 1) fail($sformatf("%s: CTRL reads %08x", point, ctrl));
  if (run[0] !== ctrl[0]) fail($sformatf("%s: STATUS reads %08x with CTRL %08x", point, run, ctrl));
  if (early_ack) begin
    outcome = "done first";
    if (ctrl !== 0) fail($sformatf("%s: a write acknowledged before the reset survived it", point));
    if (status_first[1] !== 1'b0) fail($sformatf("%s: PORT_STATUS reads %08x after a write acknowledged first",
                                                 point, status_first));
  end else if (status_first[1]) begin
    outcome = "ended";
    if (ctrl !== 0) fail($sformatf("%s: the write was ended, and CTRL reads %08x", point, ctrl));
    if (data !== 0) fail($sformatf("%s: the ended write returned %08x", point, data));
    if (ack_rise_time < reset_end) fail($sformatf("%s: reg_ack rose with the core in reset", point));
    if (status_first[0] !== 1'b0) fail($sformatf("%s: PORT_STATUS reads %08x after the ended write", point,
                                                 status_first));
  end else if (ctrl === 1) begin
    outcome = "performed after the reset";
    if (ack_rise_time < reset_end) fail($sformatf("%s: reg_ack rose with the core in reset", point));
    if (status_first[0] !== 1'b0) fail($sformatf("%s: PORT_STATUS reads %08x after the performed write", point,
                                                 status_first));
  end else begin
    outcome = "performed before the reset";
    if (ack_delay > RESET_SEEN_NS)
      fail($sformatf("%s: acknowledged as performed %0.1f ns after the reset began, and CTRL reads %08x",
                     point, ack_delay, ctrl));
  end
  $display("%0d ns %s: %s, reg_ack %0.1f ns after the reset began, PORT_STATUS %08x, CTRL %08x", $time, point,
           outcome, ack_delay, status_first, ctrl);

  if (ctrl !== 0) write_register(CTRL, 0);
endtask

// A register-port reset during an access, then an access in the first cycle after it
task automatic task_port_reset(bit write, logic [11:0] address, logic [31:0] value, logic [11:0] next_address,
                               logic [31:0] next_value, bit next_write, int delay);
  logic [31:0] data;
  bit          ok = 0;
  lock_port();
  raise(write, address, value);
  repeat (delay) @(posedge host_clk);
  #(host_period_ns / 5.0);
  reg_rst_n = 1'b0;
  reg_req = 1'b0;
  repeat (2) begin
    @(posedge host_clk);
    if (reg_ack !== 1'b0) fail("reg_ack is high during a register-port reset");
  end
  #(host_period_ns / 5.0);
  reg_rst_n = 1'b1;
  raise_now = 1;
  raise(next_write, next_address, next_value);
  await_ack(ACCESS_LIMIT, data, ok);
  if (!ok) fail("the access in the first cycle after a register-port reset was not acknowledged");
  if (!next_write && data !== next_value)
    fail($sformatf("the read after a register-port reset returned %08x, expected %08x", data, next_value));
  finish_access(next_write, next_address, next_value);
  unlock_port();
endtask

// A core reset in the middle of the march stops BIST
task automatic task_bist_reset(int delay);
  longint start = 0;
  lock_port();
  start_bist(start);
  unlock_port();
  while (cycle < start + delay) @(posedge clk);
  #(period_ns / 4.0);
  rst_n = 1'b0;
  run_possible = 0;
  repeat (3) @(posedge clk);
  #(period_ns / 4.0);
  rst_n = 1'b1;
  repeat (4) @(posedge clk);
  if (bist_done !== 1'b0 || bist_fail !== 1'b0)
    fail($sformatf("bist_done %b and bist_fail %b after a core reset during BIST", bist_done, bist_fail));
endtask

// A BIST start that bist_done shows performed, cut by a core reset before its reg_ack, must
// not start BIST again once the core is out of reset
task automatic task_bist_restart();
  logic [31:0] data;
  logic [31:0] status;
  bit          ok = 0;
  int          waited = 0;
  if (bist_done !== 1'b1) fail("bist_done is low before a restarted BIST");
  lock_port();
  raise(1, BIST_CTRL, 1);
  while (bist_done && !reg_ack && waited < 2000) begin
    @(negedge clk);
    waited++;
  end
  if (reg_ack || bist_done) fail("the BIST start was acknowledged before the core reset pulse");
  #(period_ns / 4.0);
  rst_n = 1'b0;
  run_possible = 0;
  @(posedge clk);
  #(period_ns / 4.0);
  rst_n = 1'b1;
  await_ack(ACCESS_LIMIT, data, ok);
  if (!ok) fail("a BIST start cut by a core reset was never acknowledged");
  finish_access(1, BIST_CTRL, 1);
  access(0, PORT_STATUS, 0, status);
  if (!status[1] || data !== 0)
    fail($sformatf("PORT_STATUS reads %08x and the cut access returned %08x", status, data));
  unlock_port();
  repeat (100) @(posedge clk);
  if (bist_done !== 1'b0) fail("bist_done is high after a core reset");
endtask

// In test mode a core reset pulse shorter than a clock cycle resets the core between two edges
task automatic task_bist_glitch(int delay);
  longint start = 0;
  lock_port();
  start_bist(start);
  unlock_port();
  while (cycle < start + delay) @(posedge clk);
  #(period_ns * 0.4);
  rst_n = 1'b0;
  run_possible = 0;
  #(period_ns * 0.2);
  rst_n = 1'b1;
  repeat (2) @(negedge clk);
  if (bist_done !== 1'b0 || bist_fail !== 1'b0)
    fail($sformatf("bist_done %b and bist_fail %b after a core reset during BIST", bist_done, bist_fail));
endtask

task automatic run_task(string name, logic [63:0] value [12], int count);
  case (name)
    "mbist": task_mbist(value[0][0]);
    "mbist_busy": task_mbist_busy(value[0][11:0], value[1][31:0]);
    "bist_reset": task_bist_reset(int'(value[0]));
    "bist_restart": task_bist_restart();
    "bist_glitch": task_bist_glitch(int'(value[0]));
    "core_hold": task_core_hold(value[0][11:0], value[1][31:0]);
    "core_pulse_write": task_core_pulse(1, value[0][11:0], value[1][31:0], int'(value[2]), value[3][0]);
    "core_pulse_read": task_core_pulse(0, value[0][11:0], value[1][31:0], int'(value[2]), value[3][0]);
    "ctrl_write_reset": task_ctrl_write_reset(int'(value[0]), int'(value[1]));
    "port_reset_read": task_port_reset(0, value[0][11:0], 0, value[1][11:0], value[2][31:0], 1, int'(value[3]));
    "port_reset_write": task_port_reset(1, value[0][11:0], value[1][31:0], value[2][11:0], value[3][31:0], 0,
                                        int'(value[4]));
    "count_sweep": task_count_sweep(int'(value[0]), int'(value[1]), int'(value[2]), value[3][15:0],
                                    value[4][15:0], value[5][15:0]);
    default: fail($sformatf("unknown task %s", name));
  endcase
endtask

function automatic int command_fields(string op);
  case (op)
    "RESET", "TESTMODE", "NOFAULTS", "SWAIT", "GO", "WAITRST": return 0;
    "STREAM", "WAITX", "IDLE": return 1;
    "WR": return 2;
    "RD", "RDEITHER": return 3;
    "POLL", "FAULT": return 4;
    "SNAP": return 5;
    default: return -1;
  endcase
endfunction

task automatic run_script();
  foreach (commands[i]) begin
    command_t c = commands[i];
    if (c.op != "LOAD" && c.op != "TASK" && c.count != command_fields(c.op)) begin
      fail($sformatf("command %s has %0d fields", c.op, c.count));
      continue;
    end
    case (c.op)
      "RESET": reset_both();
      "TESTMODE": enter_test_mode();
      "NOFAULTS": bbv_tb_faults::clear();
      "LOAD": load_lookups(c.name);
      "WR": write_register(c.value[0][11:0], c.value[1][31:0]);
      "RD": check_register(c.value[0][11:0], c.value[1][31:0], c.value[2][31:0]);
      "RDEITHER": check_either(c.value[0][11:0], c.value[1][31:0], c.value[2][31:0]);
      "POLL": poll_register(c.value[0][11:0], c.value[1][31:0], c.value[2][31:0], int'(c.value[3]));
      "SNAP": check_record(int'(c.value[0]), c.value[1][31:0], c.value[2][31:0], c.value[3][31:0],
                           c.value[4][31:0]);
      "STREAM": start_stream(int'(c.value[0]));
      "SWAIT": wait_stream();
      "GO": go_flag = 1;
      "WAITRST": begin
        wait (core_reset_seen);
        core_reset_seen = 0;
        raise_now = 1;
      end
      "WAITX": wait (mid_done >= int'(c.value[0]));
      "IDLE": repeat (int'(c.value[0])) @(posedge clk);
      "FAULT": add(c.name, int'(c.value[0]), int'(c.value[1]), int'(c.value[2]), c.value[3][0]);
      "TASK": run_task(c.name, c.value, c.count);
      default: fail($sformatf("unknown command %s", c.op));
    endcase
  end
endtask
