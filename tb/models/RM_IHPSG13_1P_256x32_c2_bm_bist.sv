// Bench model of the kit's single-port 256x32 SRAM, with stuck-at read faults and datasheet rule checks
module RM_IHPSG13_1P_256x32_c2_bm_bist (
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
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] memory [256];
  logic [31:0] data_out;
  string       path;
  int          seen_version = -1;
  int          fault_address[$];
  int          fault_bit[$];
  bit          fault_value[$];
  bit          enable_last;
  bit          enable_seen;
  bit          active_last;

  assign A_DOUT = data_out;

  function automatic logic [31:0] random_word();
    logic [63:0] value;
    value = {$urandom, $urandom};
    return value[31:0];
  endfunction

  // Contents start unknown, as after power-up
  initial begin
    path = $sformatf("%m");
    for (int i = 0; i < 256; i++) memory[i] = random_word();
    data_out = random_word();
  end

  // Faults of this instance, taken again whenever the list changes
  function automatic void refresh();
    if (seen_version == bbv_tb_faults::version) return;
    fault_address.delete();
    fault_bit.delete();
    fault_value.delete();
    foreach (bbv_tb_faults::faults[i]) begin
      if (bbv_tb_faults::faults[i].port != 1 &&
          bbv_tb_faults::glob_match(bbv_tb_faults::faults[i].instance_glob, path)) begin
        fault_address.push_back(bbv_tb_faults::faults[i].address);
        fault_bit.push_back(bbv_tb_faults::faults[i].bit_index);
        fault_value.push_back(bbv_tb_faults::faults[i].value);
        bbv_tb_faults::fault_matches[i]++;
      end
    end
    seen_version = bbv_tb_faults::version;
  endfunction

  function automatic logic [31:0] through_faults(logic [7:0] address, logic [31:0] value);
    foreach (fault_address[i]) begin
      if (fault_address[i] == int'(address) || fault_address[i] < 0) value[fault_bit[i]] = fault_value[i];
    end
    return value;
  endfunction

  task automatic operate(logic enable, logic write, logic read, logic [7:0] address,
                         logic [31:0] din, logic [31:0] mask);
    logic [31:0] word;
    if (!enable) return;
    if (write) begin
      word = (memory[address] & ~mask) | (din & mask);
      memory[address] <= word;
      // Write-through takes the written bits from DIN, so only the others pass the read faults
      if (read) data_out <= (through_faults(address, memory[address]) & ~mask) | (din & mask);
    end else if (read) begin
      data_out <= through_faults(address, memory[address]);
    end
  endtask

  // Datasheet rules: no access in the cycle before and after BIST_EN changes, DLY tied high.
  // A core reset drops BIST_EN at once in the middle of a BIST, which we allow.
  always @(posedge A_CLK) begin
    if (bbv_tb_faults::checks_on) begin
      if (enable_seen && A_BIST_EN != enable_last && (active_last || A_MEN || A_BIST_MEN) &&
          !(bbv_tb_faults::reset_window && !A_BIST_EN))
        bbv_tb_faults::violation(path, "MEN or BIST_MEN high next to a BIST_EN change");
      if (A_DLY !== 1'b1)
        bbv_tb_faults::violation(path, "DLY is not tied high");
      if ($isunknown({A_BIST_EN, A_MEN, A_BIST_MEN}))
        bbv_tb_faults::violation(path, "unknown enable");
    end
    enable_last <= A_BIST_EN;
    enable_seen <= 1'b1;
    active_last <= A_MEN || A_BIST_MEN;
  end

  always @(posedge A_CLK) begin
    refresh();
    if (!A_BIST_EN) operate(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
  end

  always @(posedge A_BIST_CLK) begin
    refresh();
    if (A_BIST_EN) operate(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  end

endmodule
