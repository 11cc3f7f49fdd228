# Constraints as timed after the clock tree

source flow/setup.tcl

set database [environment_value RSS_IN build/flow/6_finish.odb]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set output [environment_value RSS_OUT build/handoff/rss_chip_func.sdc]

foreach liberty $slow_liberty {
  read_liberty $liberty
}
read_db $database

# Read one mode with propagated clocks
set ::clock_tree_built 1
read_sdc $constraints
puts "Constraints: read $constraints on $database"

# Write it with every object resolved
write_sdc $output
puts "Constraints: wrote $output"
