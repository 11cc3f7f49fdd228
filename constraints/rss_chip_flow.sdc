# Layout repair exceptions

# Scan inputs in the functional modes
# A scan data pin captures only while scan_en is high, and the functional and
# BIST modes hold scan_en low, so the setup check of fig_data at a chain's
# first scan data pin guards no capture there. The timer still checks it, and
# these paths are long, since the chains' first flops lie across the die from
# the figure pads. Left in, they pull the slack-weighted global routes and
# setup repair away from the group buffer to merge paths, which then ended
# 0.146 ns short at 7.5 ns. This file is read by the routing stage alone, in
# the functional and BIST modes; sign-off times these paths, and the shift
# mode, where they capture, is timed in the flow too.
set_false_path -setup -from [get_ports {fig_data[*]}] -to [get_pins -hierarchical */SCD]
