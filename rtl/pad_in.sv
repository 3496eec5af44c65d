// Input pad

module pad_in (
  input  wire  pad,
  output logic core
);

  wire pad_net;

  // Join the port to the cell's inout pin through a net of its own, because an input port
  // must not be the actual of an inout. Synthesis merges the two nets.
  assign pad_net = pad;

  // Supplies are joined by the layout's global connections, so they stay open here.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (core)
  );
  /* verilator lint_on PINMISSING */

endmodule
