# Classes of the timing checks that the bist run of the final netlist with the layout's delays
# may report. scripts/check_netlist_timing.py places every reported check in the first class
# that holds it and fails on any other. A class names the instances (a pattern in which only
# '*' is a wildcard), the pins that the check may be on, found from the check's limit in the
# delay file, and a window:
#   start-up     from time zero to the first rise of rst_n
#   reset-fall   from each later fall of rst_n for within_ns
#   run          the whole run
# A class with driven_by holds only checks on pins driven by an instance of that pattern. Where
# the netlist monitor saw no edge of scan enable after rst_n first rose, a later check whose
# limit SCE shares with another pin is taken to lie on that other pin.

[[class]]
name = "start-up"
instances = ["*"]
pins = ["*"]
window = "start-up"
reason = """The chip starts from unknown and rst_n is low. No value captured before rst_n first
rises survives it: every register on rst_n is cleared, and the four-state run of the final
netlist from unknown (make xcheck-netlist) finds no control output unknown after the reset."""

[[class]]
name = "reset fall"
instances = ["*$_DFF*", "*$_SDFF*", "*.u_macro", "scan_lockup_*"]
pins = ["*"]
window = "reset-fall"
within_ns = 20.0
reason = """rst_n asserts at once, so the registers it clears change between clock edges and
their loads see the change inside a setup window. Every register of the RTL is cleared by the
same fall within the window (2.83 ns at slow on layout r13), so what it takes then does not
last: a netlist monitor fails the run if one is not in reset at the window's end. The macros
are not reset, and the monitor fails the run if a macro takes a write outside BIST at a clock
edge in the window, where the cleared address and data registers could move the write."""

[[class]]
name = "synchronizer first stage"
instances = ["u_core.*.u_sync*.stage1$_DFF_PN0_"]
pins = ["D"]
window = "run"
reason = """First stage of a two-stage synchronizer (sync_2ff) on a crossing from adc_clk, spi_sck
or an asynchronous pin. Its data changes at any time against clk; the second stage gives a
late value a cycle to settle, and sign-off's crossing check passes these synchronizers. The
simulator, without notifiers, keeps the old or the new value."""

[[class]]
name = "scan data behind a lockup latch"
instances = ["*"]
pins = ["SCD"]
driven_by = "scan_lockup_*"
window = "run"
reason = """The scan data input of the register after a lockup latch follows the latch, which is
open on the low phase of the previous chain segment's clock (spi_sck or adc_clk in func and
bist), so it changes at any time against clk. Sign-off bounds that crossing to one core period
and no more. Outside test mode scan_en is low and the register takes D, never its scan input: a
netlist monitor fails the run if scan enable is not low at such a register's clock edge."""
