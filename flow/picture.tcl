# Layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $sram/$macro.lef
}
read_def $::env(DEF_FILE)

# Draw cells, macros and pads, with fill, the power grid and the signal wires left out
set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Nets/Signal" false
  "Nets/Clock" false
  "Layers/TopMetal1" false
  "Layers/TopMetal2" false
  "Instances/Physical/Fill cell" false
  "Misc/Instances/Names" false
  "Misc/Instances/Pins" false
} {
  lappend options -display_option [list $control $value]
}
save_image -width 800 {*}$options $::env(PNG_FILE)
