// Three-state output pad

module pad_tri (
  output wire  pad,
  input  logic core,
  input  logic enable
);

  // Supplies are joined by the layout's global connections, so they stay open here.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadTriOut16mA u_cell (
    .pad    (pad),
    .c2p    (core),
    .c2p_en (enable)
  );
  /* verilator lint_on PINMISSING */

endmodule
