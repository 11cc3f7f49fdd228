# Clock arrivals at register pins

source [file join [file dirname [info script]] .. flow setup.tcl]

set layout [environment_value RSS_IN ""]
set parasitics [environment_value RSS_SPEF ""]
set pin_file [environment_value RSS_PINS ""]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set output [environment_value RSS_OUT ""]
foreach path [list $layout $parasitics $pin_file $constraints] {
  if {$path eq "" || ![file readable $path]} {
    error "missing input '$path'"
  }
}
if {$output eq ""} {
  error "RSS_OUT must name the arrival table"
}

# Read the layout at the slow corner
foreach liberty $slow_liberty {
  read_liberty $liberty
}
read_lef $technology_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints

# Write each pin's latest rising arrival
# The derates of the constraints are kept, as the routing stage reads them.
# OpenROAD answers a pin's arrival only once the timing graph is built, so
# a path is found first.
find_timing_paths -path_delay max -group_path_count 1
set stream [open $pin_file]
set pins [split [string trim [read $stream]] \n]
close $stream
set table [open $output.partial w]
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    close $table
    error "no pin $name"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    close $table
    error "no arrival at $name"
  }
  puts $table "$name\t$value"
}
close $table
file rename -force $output.partial $output
puts "Arrivals: [llength $pins] pins in $output"
