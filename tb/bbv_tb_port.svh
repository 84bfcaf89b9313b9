// Register port host

longint      req_seen_cycle = 0;
longint      ack_cycle = 0;
longint      reg_cycle = 0;
longint      edge_cycle = 0;
int          access_cycles_min = 1000000;
bit          raise_now = 0;

always @(posedge host_clk) reg_cycle <= reg_cycle + 1;

// The host drives and samples a quarter period after each edge of the port clock
task automatic reg_edge();
  @(posedge host_clk);
  edge_cycle = cycle;
  #(host_period_ns / 4.0);
endtask

task automatic lock_port();
  while (port_busy) @(posedge host_clk);
  port_busy = 1;
endtask

task automatic unlock_port();
  port_busy = 0;
endtask

// Step 1: drive the request after a reg_clk edge, or at once after a reset has ended
task automatic raise(input bit write, input logic [11:0] address, input logic [31:0] data);
  if (write && address == CTRL && data[0]) run_possible = 1;
  if (raise_now) raise_now = 0;
  else reg_edge();
  reg_addr = address;
  reg_write = write;
  reg_wdata = data;
  reg_req = 1'b1;
  reg_edge();
  req_seen_cycle = edge_cycle;
endtask

// Step 2: wait for reg_ack, taking reg_rdata with it
task automatic await_ack(input int limit, output logic [31:0] rdata, output bit ok);
  int waited = 0;
  while (!reg_ack && waited < limit) begin
    reg_edge();
    waited++;
  end
  ok = reg_ack;
  rdata = reg_rdata;
  ack_cycle = cycle;
  if (ok && reg_addr != PORT_STATUS && int'(ack_cycle - req_seen_cycle) < access_cycles_min)
    access_cycles_min = int'(ack_cycle - req_seen_cycle);
endtask

// Steps 3 and 4: lower reg_req and wait for reg_ack to fall
task automatic finish_access(input bit write, input logic [11:0] address, input logic [31:0] data);
  int waited = 0;
  if (write && address == CTRL && !data[0]) run_possible = 0;
  if (write && address == BIST_CTRL && data[0]) run_possible = 0;
  reg_req = 1'b0;
  reg_edge();
  while (reg_ack && waited < ACCESS_LIMIT) begin
    reg_edge();
    waited++;
  end
  if (reg_ack) fail($sformatf("reg_ack stays high after an access to %03x", address));
endtask

task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                      output logic [31:0] rdata, input int limit = ACCESS_LIMIT);
  bit ok = 0;
  raise(write, address, data);
  await_ack(limit, rdata, ok);
  if (!ok) fail($sformatf("no reg_ack within %0d port clock cycles for a %s of %03x", limit,
                          write ? "write" : "read", address));
  finish_access(write, address, data);
endtask

task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                              input int limit = ACCESS_LIMIT);
  logic [31:0] rdata;
  lock_port();
  access(1, address, data, rdata, limit);
  unlock_port();
endtask

task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                             input int limit = ACCESS_LIMIT);
  lock_port();
  access(0, address, 0, data, limit);
  unlock_port();
endtask

task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask);
  logic [31:0] data;
  read_register(address, data);
  if ((data & mask) !== (expected & mask))
    fail($sformatf("register %03x reads %08x, expected %08x (mask %08x)", address, data, expected, mask));
endtask

task automatic check_either(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second);
  logic [31:0] data;
  read_register(address, data);
  if (data !== first && data !== second)
    fail($sformatf("register %03x reads %08x, expected %08x or %08x", address, data, first, second));
endtask

// Both resets, released one after the other
task automatic reset_both();
  checking = 0;
  port_checking = 0;
  run_possible = 0;
  rst_n = 1'b0;
  reg_rst_n = 1'b0;
  reg_req = 1'b0;
  repeat (4) @(posedge host_clk);
  #(test_mode ? period_ns / 4.0 : 7.1);
  reg_rst_n = 1'b1;
  repeat (3) @(posedge clk);
  #(period_ns / 4.0);
  rst_n = 1'b1;
  repeat (4) @(posedge host_clk);
  checking = 1;
  port_checking = 1;
  checks_on = 1;
endtask

// Both resets held while test_mode rises, then released as in reset_both
task automatic enter_test_mode();
  checking = 0;
  port_checking = 0;
  run_possible = 0;
  rst_n = 1'b0;
  reg_rst_n = 1'b0;
  reg_req = 1'b0;
  repeat (4) @(posedge reg_clk);
  test_mode = 1'b1;
  host_period_ns = period_ns;
  host_ratio = int'($ceil(REG_PERIOD_NS / period_ns));
  reset_both();
endtask
