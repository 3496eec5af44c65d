// Input pad

module pad_in (
  input  wire  pad,
  output logic core
);

  // Supplies are joined by the layout's global connections, so they stay open here.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );
  /* verilator lint_on PINMISSING */

endmodule
