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
  // The mux is a kit cell so that synthesis keeps one select and rst_n stays off the
  // reset tree in functional mode.
  sg13g2_mux2_2 u_mux (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
