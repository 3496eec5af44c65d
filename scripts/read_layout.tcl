# Final layout with one corner's views and parasitics

set corner_views {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set sram_macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  return $path
}

# Read the layout, the corner's Liberty and its parasitics, then the mode's constraints
proc read_layout {mode corner} {
  if {![dict exists $::corner_views $corner]} {
    error "unknown corner $corner"
  }
  lassign [dict get $::corner_views $corner] cells pads macros
  foreach lef [need LEF_FILES] {
    read_lef [need_file $lef]
  }
  read_def [need_file [need LAYOUT_DEF]]
  read_liberty [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib]
  read_liberty [need_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pads.lib]
  foreach macro $::sram_macros {
    read_liberty [need_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macros.lib]
  }
  read_spef [need_file [need SPEF_DIR]/$corner.spef]
  set ::clock_tree_built 1
  read_sdc [need_file constraints/plcrx_$mode.sdc]
  if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc [need_file $::env(EXTRA_SDC)]
  }
}
