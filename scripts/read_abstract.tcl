# Abstract and timing views of the chip, read in the layout tool

set out [open $::env(READ_OUT).ports w]

# Read the abstract over the kit's technology
read_lef $::env(READ_TECH_LEF)
read_lef $::env(READ_LEF)
set master [[ord::get_db] findMaster plcrx_chip]
if {$master eq "NULL"} {
  error "the abstract has no macro plcrx_chip"
}
puts "abstract: [$master getWidth] x [$master getHeight] database units, [llength [$master getMTerms]] pins"

# List its pins, supplies apart
foreach pin [$master getMTerms] {
  set use [string tolower [$pin getSigType]]
  set direction [string tolower [$pin getIoType]]
  if {$use in {power ground}} {
    puts $out "abstract\t[$pin getName]\t$use"
  } else {
    puts $out "abstract\t[$pin getName]\t$direction"
  }
}

# Read the timing view of each corner into a corner of its own
define_corners {*}[dict keys $::env(READ_VIEWS)]
dict for {corner view} $::env(READ_VIEWS) {
  read_liberty -corner $corner $view
  puts "timing view of the $corner corner read"
}

close $out
puts "READ DONE"
