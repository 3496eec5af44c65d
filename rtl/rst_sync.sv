// Reset synchronizer

module rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // assert at once, release after two edges
  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Bypass the synchronizer in test mode so that rst_n alone controls every register.
  assign rst_out_n = test_mode ? rst_n : released;

endmodule
