// March C- engine for the sector's three map banks and its lookup.
// The banks are tested through port A and then port B, and the lookup is tested
// together with the port-A pass. Each instance keeps its first failure in march
// order; done and fail summarize the four once the last BIST_EN has closed.
module sector_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        func_stop,
  output logic        bist_en_a,
  output logic        bist_en_b,
  output logic        bist_en_lookup,
  output logic        bist_men_a,
  output logic        bist_men_b,
  output logic        bist_men_lookup,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_data_even,
  output logic        bist_data_odd,
  input  logic [95:0] bank_read_data_a,
  input  logic [95:0] bank_read_data_b,
  input  logic [31:0] lookup_read_data,
  output logic        done,
  output logic        fail,
  output logic [15:0] result_bank0,
  output logic [15:0] result_bank1,
  output logic [15:0] result_bank2,
  output logic [15:0] result_lookup
);

  localparam logic [31:0] ODD_BITS = 32'hAAAA_AAAA;
  localparam int LOOKUP = 3;

  logic        accept;
  logic        finish;
  logic [1:0]  port_en;
  logic [1:0]  port_men;
  logic        compare_en;
  logic        compare_value;
  logic        compare_port;
  logic [7:0]  record_addr;
  logic        record_port;
  logic [31:0] expected;
  logic [31:0] bank_data [3];
  logic [3:0]  mismatch;
  logic [3:0]  mismatch_q;
  logic [3:0]  fail_q;
  logic [2:0]  port_q;
  logic [7:0]  addr_q [4];

  mbist_march #(
    .PASSES (2)
  ) u_march (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .busy           (func_stop),
    .finish         (finish),
    .bist_en        (port_en),
    .bist_men       (port_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data_even (bist_data_even),
    .bist_data_odd  (bist_data_odd),
    .compare_en     (compare_en),
    .compare_value  (compare_value),
    .compare_port   (compare_port),
    .record_addr    (record_addr),
    .record_port    (record_port)
  );

  assign accept = start & ~func_stop;

  // Pass 0 is port A of the banks and the lookup, pass 1 is port B
  assign bist_en_a = port_en[0];
  assign bist_en_b = port_en[1];
  assign bist_en_lookup = port_en[0];
  assign bist_men_a = port_men[0];
  assign bist_men_b = port_men[1];
  assign bist_men_lookup = port_men[0];

  // Compare against the column stripe
  assign expected = {32{compare_value}} ^ ODD_BITS;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_data[b] = compare_port ? bank_read_data_b[32*b +: 32] : bank_read_data_a[32*b +: 32];
      mismatch[b] = compare_en && bank_data[b] != expected;
    end
    mismatch[LOOKUP] = compare_en && !compare_port && lookup_read_data != expected;
  end

  // First failure of each instance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
      fail_q <= '0;
      port_q <= '0;
      for (int i = 0; i < 4; i++) begin
        addr_q[i] <= 8'd0;
      end
    end else begin
      mismatch_q <= mismatch;
      for (int i = 0; i < 4; i++) begin
        if (accept) begin
          fail_q[i] <= 1'b0;
          addr_q[i] <= 8'd0;
        end else if (mismatch_q[i] && !fail_q[i]) begin
          fail_q[i] <= 1'b1;
          addr_q[i] <= record_addr;
        end
      end
      for (int b = 0; b < 3; b++) begin
        if (accept) begin
          port_q[b] <= 1'b0;
        end else if (mismatch_q[b] && !fail_q[b]) begin
          port_q[b] <= record_port;
        end
      end
    end
  end

  // Summary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (accept) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
      fail <= |fail_q;
    end
  end

  assign result_bank0 = {addr_q[0], 5'd0, port_q[0], fail_q[0], done};
  assign result_bank1 = {addr_q[1], 5'd0, port_q[1], fail_q[1], done};
  assign result_bank2 = {addr_q[2], 5'd0, port_q[2], fail_q[2], done};
  assign result_lookup = {addr_q[LOOKUP], 6'd0, fail_q[LOOKUP], done};

endmodule
