# Layout settings of part plcrx

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NICKNAME = plcrx

# Floorplan
# Release 1.3's die and macro channels, which the clock-gated RTL keeps although it needs
# fewer cells: its clock tree, power grid and IR figures can then be read beside release 1.3's
export DIE_SIZE_UM = 2211
export LANE_CHANNEL_UM = 257.04
export COMB_CHANNEL_UM = 287.28
export MASK_CHANNEL_UM = 173.88
