# Static IR drop fed at the core supply pads

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$::env(STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
} else {
  estimate_parasitics -placement
}

# Take the switching of every net as the given share of clock cycles
if {[info exists ::env(IR_ACTIVITY)]} {
  set_power_activity -global -activity $::env(IR_ACTIVITY)
}

# Take each pin's switching from a simulated window
if {[info exists ::env(IR_SAIF)]} {
  read_saif -scope $::env(IR_SAIF_SCOPE) $::env(IR_SAIF)
}
set corner [expr {[info exists ::env(IR_CORNER)] ? $::env(IR_CORNER) : "fast"}]
report_power -corner $corner

# Scale every cell's power, since the drop is judged at a multiple of the simulated power
if {[info exists ::env(IR_SCALE)]} {
  set scene [sta::find_scene $corner]
  set total 0.0
  foreach inst [get_cells *] {
    set power [expr {[lindex [sta::instance_power $inst $scene] 3] * $::env(IR_SCALE)}]
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $power -corner $corner
    set total [expr {$total + $power}]
  }
  puts [format "IR power: %.3f mW, %s times the computed power" [expr {$total * 1e3}] $::env(IR_SCALE)]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layers [list [[ord::get_db_tech] findLayer TopMetal1] [[ord::get_db_tech] findLayer TopMetal2]]
set supply [dict get {fast 1.32 slow 1.08 typ 1.2} $corner]
foreach {net_name master pin volts} [list VDD sg13g2_IOPadVdd vdd $supply VSS sg13g2_IOPadVss vss 0.0] {

  # Feed the net at the top metal pins of its pads that face the core
  set sources $::env(REPORTS_DIR)/ir_sources_$net_name.csv
  set file [open $sources w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ni $top_layers} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        set size [expr {min([$rect dx], [$rect dy]) / double($dbu)}]
        if {$size > 10} {
          puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {[$rect xCenter] / double($dbu)}] \
                        [expr {[$rect yCenter] / double($dbu)}] $size $volts]
        }
      }
    }
  }
  close $file
  analyze_power_grid -net $net_name -vsrc $sources -corner $corner \
    -voltage_file $::env(REPORTS_DIR)/ir_$net_name.csv
}
