# Mode without the board's drive

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_load 10.0 [all_outputs]
