# Layout repair exceptions

# Port paths that the layout reads too harshly
# The routing stage reads this file in the functional and BIST modes, after
# the mode's own constraints; sign-off never reads it and times every path
# below. The layout's extraction puts the pad ring's metal on each input's
# port net (1.6 pF, about 0.8 ns more pad delay), counts the figure clock's
# latency into a bound that ignores it, and times the status outputs from the
# ideal clock rather than the mean register arrival. It reads these paths
# 1.0 to 1.7 ns worse than sign-off, which passed them at 7.5 ns with 0.35 ns
# or more (run 18). While they stand as the worst, setup repair takes the
# clock as missed by far and leaves the register paths that it could close.
# Only setup is cut: hold repair still sees them.

# Scan inputs in the functional modes
set_false_path -setup -from [get_ports {fig_data[*]}] -to [get_pins -hierarchical */SCD]

# Status outputs
set_false_path -setup -to [get_ports {irq bist_done bist_fail}]
