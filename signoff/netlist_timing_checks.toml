# Classes of the timing checks that the bist run of the final netlist with the layout's delays
# may report. scripts/check_netlist_timing.py places every reported check in the first class
# that holds it and fails on any other. A class names the instances (a pattern in which only
# '*' is a wildcard), the pins that the check may be on, found from the check's limit in the
# delay file, and a window:
#   start-up     from time zero to the first rise of rst_n
#   reset-fall   from each later fall of rst_n for within_ns
#   run          the whole run
# A class with driven_by holds only checks on pins driven by an instance of that pattern, and
# one with scan_enable_still only checks after rst_n first rose in a run in which the netlist
# monitor saw no edge of scan enable from then on. Where the monitor saw none, a later check
# whose limit SCE shares with another pin is taken to lie on that other pin. A check whose
# limit other pins share is placed if a class holds it on each of them.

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
instances = ["*$_DFF*", "*$_SDFF*", "*.u_macro", "scan_lockup_*", "u_core.u_regs.u_config_gate.u_icg*"]
pins = ["*"]
window = "reset-fall"
within_ns = 20.0
reason = """rst_n asserts at once, so the registers it clears change between clock edges and
their loads see the change inside a setup window. Every register that the RTL resets is
cleared by the same fall within the window (2.83 ns at slow on layouts r13 and r14), so what
it takes then does not last: a netlist monitor fails the run if one is not in reset at the
window's end. The macros and the address, data and mask registers of their ports are not
reset, and the monitor fails the run if a macro takes a write outside BIST at a clock edge in
the window. The configuration registers' clock gate opens on the fall itself (its enable is
the write strobe or a low rst_n), so its enable can change inside the gate's setup window,
but every register behind it is held by the same fall, and whether the gate passes an edge
then does not matter."""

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

[[class]]
name = "scan data with scan enable low"
instances = ["*"]
pins = ["SCD"]
window = "run"
scan_enable_still = true
reason = """From the first rise of rst_n on, scan_en stays low for the whole run: the netlist
monitor counts the edges of every register's scan enable pin and finds none, and the class
holds no check of a run in which it found one. A register with scan enable low takes D, so a
change of its scan input inside the setup or hold window is not captured. Outside test mode
the chain neighbour that drives a scan input may be on another clock, and sign-off times that
path in shift and capture alone."""
