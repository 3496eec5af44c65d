// Supply pad

module pad_supply #(
  parameter string KIND = "vdd"
) ();

  // Supplies are joined by the layout's global connections, so they stay open here.
  /* verilator lint_off PINMISSING */
  if (KIND == "vdd") begin : gen_cell
    (* keep *) sg13g2_IOPadVdd u_cell ();
  end else if (KIND == "vss") begin : gen_cell
    (* keep *) sg13g2_IOPadVss u_cell ();
  end else if (KIND == "iovdd") begin : gen_cell
    (* keep *) sg13g2_IOPadIOVdd u_cell ();
  end else begin : gen_cell
    (* keep *) sg13g2_IOPadIOVss u_cell ();
  end
  /* verilator lint_on PINMISSING */

endmodule
