# Functional mode

# Core period
# The speed grade sets it: 8.62 ns in the standard grade, 7.5 ns in rss_chip_133.
# It comes from RSS_CORE_PERIOD, which the sign-off configuration of each grade
# and the build set; without it the constraints stop, so that no run falls back
# to the other grade's period.
if {![info exists ::env(RSS_CORE_PERIOD)] || ![string is double -strict $::env(RSS_CORE_PERIOD)]} {
    error "RSS_CORE_PERIOD must give the core period in ns"
}
set core_period $::env(RSS_CORE_PERIOD)

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Span clock
# The divider register toggles on every rising core_clk edge. Its clock is defined on the
# test mux after it, because the tree builder fails on a clock at a register output.
create_generated_clock -name span_clk_int -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_core/u_clock_reset/u_span_clock_mux/u_cell/X]

# Forwarded span clock
# span_clock_forward samples the divider on falling core_clk and its inverse drives the pad.
# With span_clk_int rising at 0 ns, the register rises at core_clk edge 2 (half a period)
# and falls at edge 4 (one and a half periods), so the pad rises at edge 4 and falls at
# edge 6. Its rising edge thus comes one and a half core periods after the span data
# launch: 12.93 ns in the standard grade, 11.25 ns in rss_chip_133.
create_generated_clock -name span_clk -source [get_ports core_clk] -edges {4 6 8} \
    [get_ports span_clk]

# Figure clock
create_clock -name fig_clk -period 10.0 [get_ports fig_clk]

# SPI clock
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# Clock tree and margins
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional straps
# test_mode low puts every test clock mux and reset mux on its functional input, and
# scan_en low closes the scan path and the test enable of every clock gate.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rss_chip_board.sdc

# Every port sits on a pad, so port delays count from the clock edge at its pin.

# Figure port
set_input_delay -clock fig_clk -max 5.0 [get_ports {fig_data[*] fig_valid}]
set_input_delay -clock fig_clk -min 1.5 [get_ports {fig_data[*] fig_valid}]
set_output_delay -clock fig_clk -max 2.0 [get_ports fig_ready]
set_output_delay -clock fig_clk -min 0.0 [get_ports fig_ready]

# Span port
set_output_delay -clock span_clk -max 7.0 [get_ports {span_data[*] span_valid}]
set_output_delay -clock span_clk -min -1.0 [get_ports {span_data[*] span_valid}]

# SPI
# The host launches spi_mosi and spi_cs_n on the falling edge of spi_sclk.
set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Status outputs
set_output_delay -clock core_clk -max 0.0 [get_ports {irq bist_done bist_fail}]
set_output_delay -clock core_clk -min 0.0 [get_ports {irq bist_done bist_fail}]

# Asynchronous inputs
# line_sync and swath_sync enter through two-register synchronizers, and rst_n clears
# registers directly and is released through reset synchronizers. None has a clock at the
# board, so the wire to the first register is bounded by one core period and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {line_sync swath_sync rst_n}]
set_false_path -hold -from [get_ports {line_sync swath_sync rst_n}]

# Clock domain crossings
# Every crossing between core_clk and the figure or SPI clock is a two-register synchronizer,
# a Gray-coded FIFO pointer or data held stable under a synchronized handshake. Each is
# bounded by one core period, which keeps the bits of a pointer within one capture cycle
# of each other, and hold is not checked across the crossing.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fig_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fig_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks fig_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fig_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
