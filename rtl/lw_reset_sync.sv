module lw_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  // both edges of the reset are taken on a clock edge, so every flop
  // behind it changes only with its clock and crossings stay timed
  lw_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // scan drives the reset straight from the port
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
