# Worst path into one pin

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] view_corners.tcl]

set database [environment_value RSS_IN build/flow/6_finish.odb]
set parasitics [environment_value RSS_SPEF build/flow/6_finish.slow.spef]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set pin_name [environment_value RSS_PIN {}]
set delay [environment_value RSS_DELAY max]

# Read one corner
# The slow corner alone, since with both loaded a generated clock's latency
# mixes them.
foreach path [list $database $parasitics $constraints] {
  if {![file readable $path]} {
    puts "Endpoint: FAIL missing $path"
    exit 1
  }
}
read_corner_liberty [expr {$delay eq "max" ? "slow_1p08V_125C" : "fast_1p32V_m40C"}]
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints

# Report the path
set pins [get_pins -quiet $pin_name]
if {[llength $pins] != 1} {
  puts "Endpoint: FAIL '$pin_name' names [llength $pins] pins"
  exit 1
}
puts "Endpoint: $database with $parasitics, $constraints, $delay"
report_checks -path_delay $delay -to $pins -format full_clock_expanded -fields {fanout cap slew} -digits 3
