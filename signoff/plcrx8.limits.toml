kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 833.3
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "adc_data*"
modes = ["func", "bist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "afe_gain*"
modes = ["func", "bist"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 9000

[[goal]]
figure = "bench_sample_cycles"
max = 80

[[goal]]
figure = "bench_lost_samples"
max = 0

