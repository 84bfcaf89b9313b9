// Reset synchronizer, asynchronous assert and synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic rst_sync_n;

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (rst_sync_n)
  );

  // Scan bypass, so the reset pin controls the flops directly in test
  assign rst_out_n = test_mode ? rst_in_n : rst_sync_n;

endmodule
