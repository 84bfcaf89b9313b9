// BIST sequencer of the top and March C- engine for the two snapshot SRAMs.
// A start while idle pulses sector_start and runs our own engine alongside the
// sector engines. We finish when our engine and all four sectors report done,
// and fail is high when any of the 18 instances failed.
module top_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        sector_start,
  input  logic [3:0]  sector_done,
  input  logic [3:0]  sector_fail,
  output logic        func_stop,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_data_even,
  output logic        bist_data_odd,
  input  logic [63:0] snap0_read_data,
  input  logic [63:0] snap1_read_data,
  output logic        done,
  output logic        fail,
  output logic [15:0] result_snap0,
  output logic [15:0] result_snap1
);

  localparam logic [63:0] ODD_BITS = 64'hAAAA_AAAA_AAAA_AAAA;

  logic        accept;
  logic        finish;
  logic        complete;
  logic        compare_en;
  logic        compare_value;
  logic [7:0]  record_addr;
  logic        record_port;
  logic [63:0] expected;
  logic [1:0]  mismatch;
  logic [1:0]  mismatch_q;
  logic [1:0]  fail_q;
  logic [1:0]  port_q;
  logic [7:0]  addr_q [2];
  logic        snap_done;

  assign accept = start & ~busy;

  mbist_march #(
    .PASSES (1)
  ) u_march (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (accept),
    .busy           (),
    .finish         (finish),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data_even (bist_data_even),
    .bist_data_odd  (bist_data_odd),
    .compare_en     (compare_en),
    .compare_value  (compare_value),
    .compare_port   (),
    .record_addr    (record_addr),
    .record_port    (record_port)
  );

  // Compare against the column stripe
  assign expected = {64{compare_value}} ^ ODD_BITS;
  assign mismatch[0] = compare_en && snap0_read_data != expected;
  assign mismatch[1] = compare_en && snap1_read_data != expected;

  // First failure of each snapshot SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
      fail_q <= '0;
      port_q <= '0;
      addr_q[0] <= 8'd0;
      addr_q[1] <= 8'd0;
      snap_done <= 1'b0;
    end else begin
      mismatch_q <= mismatch;
      for (int i = 0; i < 2; i++) begin
        if (accept) begin
          fail_q[i] <= 1'b0;
          port_q[i] <= 1'b0;
          addr_q[i] <= 8'd0;
        end else if (mismatch_q[i] && !fail_q[i]) begin
          fail_q[i] <= 1'b1;
          port_q[i] <= record_port;
          addr_q[i] <= record_addr;
        end
      end
      if (accept) begin
        snap_done <= 1'b0;
      end else if (finish) begin
        snap_done <= 1'b1;
      end
    end
  end

  // Completion. The sectors' done is stale for a few cycles after sector_start,
  // which is harmless because our own engine runs for over 2,500 cycles first.
  assign complete = busy && snap_done && &sector_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sector_start <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      sector_start <= accept;
      if (accept) begin
        busy <= 1'b1;
        done <= 1'b0;
        fail <= 1'b0;
      end else if (complete) begin
        busy <= 1'b0;
        done <= 1'b1;
        fail <= |fail_q || |sector_fail;
      end
    end
  end

  // Snapshot accesses stay stopped until the whole BIST is done
  assign func_stop = busy;

  assign result_snap0 = {addr_q[0], 5'd0, port_q[0], fail_q[0], snap_done};
  assign result_snap1 = {addr_q[1], 5'd0, port_q[1], fail_q[1], snap_done};

endmodule
