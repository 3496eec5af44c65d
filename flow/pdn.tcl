# Power grid

# Connect cells, macros and pads to their supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Ring on the top metals, fed from the core supply pads
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 4.5 \
  -connect_to_pads

# Rails, and straps over the whole core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) -pitch $::env(PDN_TM1_PITCH) \
  -offset 10.0 -spacing [expr {$::env(PDN_TM1_PITCH) / 2.0 - $::env(PDN_TM1_WIDTH)}] -extend_to_core_ring
# The TopMetal2 straps run across the core. Their offset shares the core height's remainder
# between the bottom and top ends, so that the outermost straps keep the kit's 5 um (TM2.bR)
# from the ring on both sides, with 4.5 um of margin: a fixed offset had left the top strap
# 4.45 um from the ring once the die shrank.
set core_box [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_height [expr {double([$core_box dy]) / $dbu}]
set ring_gap 5.0
set tm2_step [expr {$::env(PDN_TM2_PITCH) / 2.0}]
set tm2_room [expr {$core_height - 2 * $ring_gap - $::env(PDN_TM2_WIDTH)}]
set tm2_rest [expr {$tm2_room - floor($tm2_room / $tm2_step) * $tm2_step}]
set tm2_offset [expr {$ring_gap + $tm2_rest / 2.0}]
puts [format "Power grid: core height %.2f um, TopMetal2 strap offset %.2f um" $core_height $tm2_offset]
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TM2_WIDTH) -pitch $::env(PDN_TM2_PITCH) \
  -offset $tm2_offset -spacing [expr {$::env(PDN_TM2_PITCH) / 2.0 - $::env(PDN_TM2_WIDTH)}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the macros' upright Metal4 supply pins with Metal5 straps, and join those to TopMetal1
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -offset 4.0 -spacing [expr {$::env(PDN_M5_PITCH) / 2.0 - $::env(PDN_M5_WIDTH)}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
