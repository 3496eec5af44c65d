# Synthesis of the chip

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(SYNTH_OUT)
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, cells first so that they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Read the wires of the process
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram_dir/lef/$macro.lef
}

# Bar pads, cells the platform bars, and cells that layout adds itself
set_dont_use {
  sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the source, stored with its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep units apart in the names, for the cell count per unit
set_keep_hierarchy -all -across

read_rtl -top $::env(SYNTH_TOP) -define SYNTHESIS {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep instantiated clock cells and supply pads
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_*}]
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad*}]

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/synth.v

# Count cells per unit of the core
set counts [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^u_core[./](gen_lane\[\d+\]|[^./]+)[./]} $name -> unit]} {
  } elseif {[string match u_core?* $name]} {
    set unit core
  } else {
    set unit chip
  }
  dict incr counts $unit
}
set file [open $out/synth_units.txt w]
dict for {unit count} $counts {
  puts $file [format "%-20s %6d" $unit $count]
}
close $file
