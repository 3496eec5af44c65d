// Part plcrx8: eight lanes

package plcrx_part_pkg;

  localparam int NUM_LANES = 8;

endpackage
