# Classes of the timing checks that the scan capture runs of the final netlist with the
# layout's delays may report (make scan-capture-sdf). scripts/check_netlist_timing.py places
# every reported check in the first class that holds it and fails on any other. The keys and
# windows are those of signoff/netlist_timing_checks.toml, whose scan_enable_still class does
# not apply here, since scan_en moves in every pattern. No class holds a check after rst_n
# first rises: in test mode every register, latch and macro runs on clk at 25 MHz, and
# every input but scan_en and scan_in is held, so any later check is a fault of the layout
# or of the tester's timing.

[[class]]
name = "start-up"
instances = ["*"]
pins = ["*"]
window = "start-up"
reason = """The chip starts from unknown with rst_n low and scan_en high, and clk runs. No value
taken before rst_n first rises reaches a captured bit: the first load shifts a new bit into
every flop of both chains, and the last load edge writes through every macro, which sets
each macro output whatever the macro held."""
