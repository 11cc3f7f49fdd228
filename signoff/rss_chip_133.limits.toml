# Madaripuro-RSS chip, 133 MHz speed grade, the specification's limits
# A scanner line rate of 65.10 kHz times 2,048 core cycles a line: core_clk
# 7.5 ns in the functional and BIST modes, the span clock at half that rate
# (15 ns).
# Everything else is the standard grade's.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 7.5

[[timing.clock]]
name = ["span_clk*"]
modes = ["func", "bist"]
period_ns = 15.0

[[timing.clock]]
name = ["fig_clk"]
modes = ["func", "bist"]
period_ns = 10.0

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 50.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["fig_data*", "fig_valid"]
modes = ["func", "bist"]
input_ns = [1.5, 5.0]

[[timing.port]]
name = ["span_data*", "span_valid"]
modes = ["func", "bist"]
output_ns = [-1.0, 7.0]
load_ff = 10000

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 20.0]
load_ff = 10000

[[timing.port]]
name = ["*"]
load_ff = 10000

[[goal]]
figure = "bench_spans_per_line"
min = 480

[[goal]]
figure = "bench_max_line_latency_cycles"
max = 24

[[goal]]
figure = "bench_max_bist_cycles"
max = 12000

# Outline at RTL freeze: 52% starting core utilization, height set by the
# east and west pad rows (2,542 x 3,160 um)
[[goal]]
figure = "die_area_um2"
max = 8032720

[[goal]]
figure = "die_height_over_width"
value = "die_height_um / die_width_um"
min = 1.0
