# Drive, load and derates

# Drive every input from a mid-size buffer
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# Board load on every output
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
