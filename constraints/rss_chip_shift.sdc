# Scan mode

# Tester clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# Clock tree and margins
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test strap
# test_mode high puts every register on core_clk through the test clock muxes and
# every reset on rst_n. scan_en is left free so that one mode times both the shift
# paths and the capture paths, including those between the functional clock domains,
# which share core_clk in test mode and are timed in no other mode.
set_case_analysis 1 [get_ports test_mode]

source constraints/rss_chip_board.sdc

# Tester inputs and strobes
# fig_clk and spi_sclk reach nothing while the test muxes select core_clk.
# The tester drives its inputs from 8 to 12 ns after the rising core_clk edge
# and strobes the outputs 5 ns before the next one. An earlier drive would
# make the scan-in pins race the tree, whose slow-corner insertion is over 3 ns.
set tester_inputs [get_ports {fig_data[*] fig_valid line_sync swath_sync spi_cs_n spi_mosi scan_en rst_n}]
set_input_delay -clock core_clk -max 12.0 $tester_inputs
set_input_delay -clock core_clk -min 8.0 $tester_inputs
set_output_delay -clock core_clk -max 5.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
