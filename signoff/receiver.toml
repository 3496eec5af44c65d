# Sign-off settings shared by both parts

# The kit's cells with its pad ring, which a layout read from DEF needs too
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

# The pad cells' views at each corner, beside the kit's standard cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/plcrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plcrx_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/plcrx_bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/plcrx_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Pins of the core clock: a quarter of its period, so 2.17 ns at speed and 10 ns in shift and
# capture. Status, AFE enable and scan outputs are levels without a clock in func and bist,
# where the constraints bound them to two core periods instead.
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 25.0]

# scan_en moves in the quarter after a clk edge: low after the last shift edge, high after
# the capture edge. It is held at 1 in shift and timed at every pin it reaches in capture.
[[timing.port]]
name = "scan_en"
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "afe_en"
modes = ["shift", "capture"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "sts_*"
modes = ["shift", "capture"]
output_pct = [0.0, 25.0]

# In test mode the ADC and SPI pins are timed against clk, as every register is then on it
[[timing.port]]
name = "adc_data*"
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = "afe_gain*"
modes = ["shift", "capture"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift", "capture"]
output_pct = [0.0, 25.0]

# Outside pins of the output pads face the 9 pF board load, above the pads' own limits.
# The clock pads' outside pins are driven by the board model, ahead of the clock tree.
[[timing.macro_pin]]
name = [
  "gen_pad_afe_gain*.u_pad.u_cell/pad",
  "u_pad_afe_en.u_cell/pad",
  "u_pad_spi_miso.u_cell/pad",
  "u_pad_sts_irq.u_cell/pad",
  "u_pad_sts_lock.u_cell/pad",
  "gen_pad_scan_out*.u_pad.u_cell/pad",
  "u_pad_clk.u_cell/pad",
  "u_pad_adc_clk.u_cell/pad",
  "u_pad_spi_sck.u_cell/pad",
]
reason = "board side of a pad: the output pads drive the 9 pF board load, which the two-state 16 mA pad's delay tables cover up to 15 pF and the three-state 16 mA pad's up to 10 pF, and the clock pads take the board driver's edge"

# ADC to core
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_if.sample_flag"]
reason = "the sample flag toggles once per sample and is synchronized in the front end"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_if.sample_word"]
reason = "the held sample word is taken only after the synchronized flag changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_if.gain_acknowledge"]
reason = "the gain acknowledge toggle returns to the register bank through a synchronizer"

# Core to ADC
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.gain_request", "u_core.u_regs.adc_reset"]
reason = "the gain request toggle and the ADC soft reset reach the ADC domain through synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.gain_word"]
reason = "the gain word is loaded only when the synchronized request differs from the acknowledge"

# SPI to core
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_target.request"]
reason = "the request toggle is synchronized in the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.request_write", "u_core.u_spi_target.request_address", "u_core.u_spi_target.request_wdata"]
reason = "the holding registers are copied only after the synchronized request toggle changes"

# Core to SPI
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_bridge.acknowledge"]
reason = "the bridge's acknowledge toggle is synchronized in the SPI domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_bridge.read_data"]
reason = "read data is loaded into the shifter at edge 32 only when the synchronized acknowledge matches the request"

# Resets between the domains
[[crossing]]
scheme = "reset"
from = ["u_core.u_rst_sync_clk.u_sync.q"]
to = ["u_core.u_rst_sync_adc.u_sync.stage1", "u_core.u_rst_sync_adc.u_sync.q"]
reason = "the clk domain's reset asserts the ADC domain's reset synchronizer at once and is released through its two adc_clk stages"

[[crossing]]
scheme = "other"
from = ["u_core.u_rst_sync_clk.u_sync.q"]
to = ["u_core.u_spi_target.request", "u_core.u_spi_target.request_write", "u_core.u_spi_target.request_address", "u_core.u_spi_target.request_wdata"]
reason = "the SPI holding registers are reset with the bridge by the clk domain's reset, which is released within three clk cycles of rst_n and so while SCK is stopped, because the host keeps spi_cs_n high for at least 50 ns after rst_n rises"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_target.edge_count", "u_core.u_spi_target.frame_write", "u_core.u_spi_target.shift_in", "u_core.u_spi_target.shift_out", "u_core.u_spi_target.u_sync_ack.stage1", "u_core.u_spi_target.u_sync_ack.q"]
modes = ["func", "bist"]
reason = "rst_n reaches the SPI frame registers through the frame reset, which is asserted while rst_n is low or spi_cs_n is high and is released by the falling edge of spi_cs_n, which the host drives within 20 ns of a falling SCK edge and so at least 5 ns before the next rising edge, timed as recovery against spi_sck"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts at once and is released through the reset synchronizers of clk and adc_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and rst_n reaches every register, and the tester moves it only while clk is stopped"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "spi_cs_n resets the SPI domain between frames and releases it within 20 ns of a falling SCK edge, at least 5 ns before the next rising edge, which is timed as recovery against spi_sck"

[[crossing]]
scheme = "synchroniser"
from = ["zc_in", "bist_en"]
reason = "the mains zero-cross and the BIST request are synchronized to clk"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set by the tester before any clock runs and held for the whole test, scan and BIST alike, and is low in normal reception"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func", "bist"]
reason = "scan_en acts only in test mode and is held low in normal reception and during the BIST; in shift and capture it is a clk input, timed by its input delay"

# Scan is added by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree branch to another"
