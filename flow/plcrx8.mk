# Layout settings of part plcrx8

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NICKNAME = plcrx8

# Floorplan
# The first eight-lane synthesis gives a core of 1,591.5 um at 53%, of which 420 rows (1,587.6 um)
# lie on the row grid, with lanes of at most 55,800 um2 of cells with scan and growth. A lane
# channel of 64 rows then holds two lanes at 59% and leaves a column of 1,572.6 um with rooms of
# four rows at both ends. 65 rows would need 1,587.7 um.
export LANE_CHANNEL_UM = 241.92

# Repair
# Sign-off reads the slow corner at 1.12 times the extracted capacitance, and the routed
# repair leaves loads alone, so the repairs before routing keep 15% of each pin's limit in
# hand: layout p02 left a buf_1 (load_slew9275) at 324 fF of its 300 fF.
export CAP_MARGIN = 15
