# Layout repair exceptions

# Scan inputs in the functional modes
# A scan data pin captures only while scan_en is high, and the functional and
# BIST modes hold scan_en low, so the setup check of fig_data at a chain's
# first scan data pin guards no capture there. Each chain now starts beside
# its fig_data pad, except chain 3, which starts 3.0 mm away on the
# falling-edge span_clock_forward. Without this cut every scan input met on
# global routes (+0.34 ns worst) and after routing (+0.26 ns), yet repair on
# the global routes left the group buffer to merge paths 0.14 ns worse
# (-0.517 against -0.378 ns, run 26), so the cut stays. The routed extraction
# of the same trial read those paths 0.18 ns better without it, and a cut of
# fig_data[3] alone read -0.665 ns on global routes, so the difference lies
# within the spread of the repair. This file is read by the routing stage
# alone, in the functional and BIST modes. Sign-off times these paths, and the
# shift mode, where they capture, is timed in the flow too.
set_false_path -setup -from [get_ports {fig_data[*]}] -to [get_pins -hierarchical */SCD]
