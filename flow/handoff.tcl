# Timing view and parasitics of one corner

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# Load this corner alone, so that the timing view holds its delays only
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Scale the nominal extraction's capacitance through the file's unit
set scale $::env(HANDOFF_RC_SCALE)
set spef [open $::env(HANDOFF_WORK)/nominal.spef]
set text [read $spef]
close $spef
set note "// $corner corner: capacitance $scale times the nominal extraction, resistance nominal"
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n$note\n*C_UNIT $scale PF\n" text]} {
  error "nominal.spef has no *C_UNIT 1 PF line"
}
set spef [open $out/plcrx_chip_$corner.spef w]
puts -nonewline $spef $text
close $spef
unset text
read_spef $out/plcrx_chip_$corner.spef

# Write the view from the func constraints without the board's driving cell, which would
# otherwise be counted into every arc
read_sdc $::env(HANDOFF_SDC)
report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name plcrx_chip_$corner $out/plcrx_chip_$corner.lib
