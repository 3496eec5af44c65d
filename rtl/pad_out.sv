// Output pad

module pad_out (
  output wire  pad,
  input  logic core
);

  // Supplies are joined by the layout's global connections, so they stay open here.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (core)
  );
  /* verilator lint_on PINMISSING */

endmodule
