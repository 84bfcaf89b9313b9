// Bench model of the kit's two-port 256x32 SRAM, with stuck-at read faults and datasheet rule checks
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [256];
  logic [31:0] data_a;
  logic [31:0] data_b;
  string       path;
  int          seen_version = -1;
  int          fault_port[$];
  int          fault_address[$];
  int          fault_bit[$];
  bit          fault_value[$];

  // last access of each port, for same-address collisions
  time         access_time [2];
  int          access_address [2];
  bit          access_write [2];
  bit          access_read [2];

  bit          enable_last [2];
  bit          enable_seen [2];
  bit          active_last [2];

  assign A_DOUT = data_a;
  assign B_DOUT = data_b;

  // Contents start unknown, as after power-up
  initial begin
    path = $sformatf("%m");
    for (int i = 0; i < 256; i++) memory[i] = $urandom;
    data_a = $urandom;
    data_b = $urandom;
    access_time[0] = 0;
    access_time[1] = 0;
  end

  // Faults of this instance, taken again whenever the list changes
  function automatic void refresh();
    if (seen_version == bbv_tb_faults::version) return;
    fault_port.delete();
    fault_address.delete();
    fault_bit.delete();
    fault_value.delete();
    foreach (bbv_tb_faults::faults[i]) begin
      if (bbv_tb_faults::glob_match(bbv_tb_faults::faults[i].instance_glob, path)) begin
        fault_port.push_back(bbv_tb_faults::faults[i].port);
        fault_address.push_back(bbv_tb_faults::faults[i].address);
        fault_bit.push_back(bbv_tb_faults::faults[i].bit_index);
        fault_value.push_back(bbv_tb_faults::faults[i].value);
        bbv_tb_faults::fault_matches[i]++;
      end
    end
    seen_version = bbv_tb_faults::version;
  endfunction

  function automatic logic [31:0] through_faults(int port, logic [7:0] address, logic [31:0] value);
    foreach (fault_address[i]) begin
      if ((fault_address[i] == int'(address) || fault_address[i] < 0) &&
          (fault_port[i] == port || fault_port[i] == 2))
        value[fault_bit[i]] = fault_value[i];
    end
    return value;
  endfunction

  task automatic put(int port, logic [31:0] value);
    if (port == 0) data_a <= value;
    else data_b <= value;
  endtask

  // The macro has no collision handling: a read of the word that the other port writes in
  // the same cycle returns garbage, and two writes leave garbage in the word.
  task automatic operate(int port, logic enable, logic write, logic read, logic [7:0] address,
                         logic [31:0] din, logic [31:0] mask);
    logic [31:0] word;
    int          other;
    bit          collide;
    if (!enable || !(write || read)) return;
    other = 1 - port;
    collide = access_time[other] == $time && access_address[other] == int'(address);
    if (write) begin
      word = (memory[address] & ~mask) | (din & mask);
      if (collide && access_write[other]) word = $urandom;
      memory[address] <= word;
      // Write-through takes the written bits from DIN, so only the others pass the read faults
      if (read) put(port, (through_faults(port, address, word) & ~mask) | (word & mask));
      if (collide && access_read[other] && !access_write[other]) put(other, $urandom);
    end else begin
      if (collide && access_write[other]) put(port, $urandom);
      else put(port, through_faults(port, address, memory[address]));
    end
    access_time[port] = $time;
    access_address[port] = int'(address);
    access_write[port] = write;
    access_read[port] = read;
  endtask

  // Datasheet rules: no access in the cycle before and after BIST_EN changes, DLY tied high.
  // A core reset drops BIST_EN at once in the middle of a BIST, which we allow.
  task automatic check_rules(int port, logic bist_enable, logic enable, logic bist_memory_enable,
                             logic delay);
    if (bbv_tb_faults::checks_on) begin
      if (enable_seen[port] && bist_enable != enable_last[port] &&
          (active_last[port] || enable || bist_memory_enable) &&
          !(bbv_tb_faults::reset_window && !bist_enable))
        bbv_tb_faults::violation(path, $sformatf("port %s MEN or BIST_MEN high next to a BIST_EN change",
                                                 port ? "B" : "A"));
      if (delay !== 1'b1)
        bbv_tb_faults::violation(path, $sformatf("port %s DLY is not tied high", port ? "B" : "A"));
      if ($isunknown({bist_enable, enable, bist_memory_enable}))
        bbv_tb_faults::violation(path, $sformatf("port %s unknown enable", port ? "B" : "A"));
    end
    enable_last[port] <= bist_enable;
    enable_seen[port] <= 1'b1;
    active_last[port] <= enable || bist_memory_enable;
  endtask

  always @(posedge A_CLK) begin
    check_rules(0, A_BIST_EN, A_MEN, A_BIST_MEN, A_DLY);
  end

  always @(posedge B_CLK) begin
    check_rules(1, B_BIST_EN, B_MEN, B_BIST_MEN, B_DLY);
  end

  always @(posedge A_CLK) begin
    refresh();
    if (!A_BIST_EN) operate(0, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
  end

  always @(posedge A_BIST_CLK) begin
    refresh();
    if (A_BIST_EN) operate(0, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  end

  always @(posedge B_CLK) begin
    refresh();
    if (!B_BIST_EN) operate(1, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM);
  end

  always @(posedge B_BIST_CLK) begin
    refresh();
    if (B_BIST_EN) operate(1, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM);
  end

endmodule
