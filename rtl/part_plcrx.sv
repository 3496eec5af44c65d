// Part plcrx: six lanes

package plcrx_part_pkg;

  localparam int NUM_LANES = 6;

endpackage
