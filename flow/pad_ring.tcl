# Pad ring

# Pad order on each edge, west to east on north and south, south to north on east and west
set pad_order {
  IO_SOUTH {
    scan_in[0] scan_out[0] vdd_south0 vss_south0 test_mode rst_n clk
    scan_en bist_en vss_south1 vdd_south1 scan_in[1] scan_out[1]
  }
  IO_WEST {
    adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5]
    iovss_west adc_clk iovdd_west
    adc_data[6] adc_data[7] adc_data[8] adc_data[9] adc_data[10] adc_data[11]
  }
  IO_NORTH {
    afe_gain[0] vdd_north0 vss_north0 afe_gain[1] afe_gain[2] afe_gain[3]
    vdd_north1 vss_north1 afe_en zc_in
  }
  IO_EAST {
    vss_east0 vdd_east0 sts_lock sts_irq iovss_east spi_miso
    iovdd_east spi_mosi spi_cs_n spi_sck vdd_east1 vss_east1
  }
}

# Connect the supplies of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Find each pad cell by the signal in its instance name
set pads [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^gen_pad_(\w+)\[(\d+)\]\.u_pad\.} $name -> signal bit]} {
    dict set pads "$signal\[$bit\]" $inst
  } elseif {[regexp {^u_pad_(\w+?)\.} $name -> signal]} {
    dict set pads $signal $inst
  } else {
    utl::error FLW 10 "Pad $name does not follow the naming of the pad ring."
  }
}

# Check that the order names every pad once
set listed {}
dict for {row names} $pad_order {
  lappend listed {*}$names
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  utl::error FLW 11 "The pad order names a pad twice."
}
foreach signal [dict keys $pads] {
  if {$signal ni $listed} {
    utl::error FLW 12 "Pad $signal is missing from the pad order."
  }
}
foreach signal $listed {
  if {![dict exists $pads $signal]} {
    utl::error FLW 13 "The pad order names $signal, which has no pad cell."
  }
}

# Make the rows of the ring inside the seal ring and bond pads
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Place the pads evenly along each edge
dict for {row names} $pad_order {
  set insts {}
  foreach signal $names {
    lappend insts [[dict get $pads $signal] getName]
  }
  place_pads -row $row -mode uniform $insts
}

# Write the pad order out
set file [open $::env(REPORTS_DIR)/pad_order.txt w]
dict for {row names} $pad_order {
  foreach signal $names {
    set inst [dict get $pads $signal]
    lassign [$inst getLocation] x y
    puts $file [format "%-9s %-14s %-24s %9.2f %9.2f" $row $signal [[$inst getMaster] getName] \
                  [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
close $file

# Fill the ring, with corners and bond pads
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row [dict keys $pad_order] {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
set pad_names {}
foreach inst [dict values $pads] {
  lappend pad_names [$inst getName]
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] $pad_names
remove_io_rows
