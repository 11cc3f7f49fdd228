# One port check traced flat

source flow/setup.tcl
source scripts/view_corners.tcl

set layout [environment_value RSS_DEF build/flow/6_finish.def]
set corner [environment_value RSS_CORNER slow_1p08V_125C]
set parasitics [environment_value RSS_SPEF build/handoff/rss_chip_$corner.spef]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set port [environment_value RSS_PORT spi_cs_n]
set side [environment_value RSS_SIDE min]
set slews [environment_value RSS_SLEWS ""]
set timer [environment_value RSS_TIMER router]
set output [environment_value RSS_OUT build/handoff/trace/$timer.rpt]

# Read the layout as sign-off does
read_corner_liberty $corner
read_lef $technology_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints
set sta_recovery_removal_checks_enabled 1

# Set the given slews
# Each group of four words is a pin, rise or fall, min or max, and a slew in ns.
if {[llength $slews] % 4 != 0} {
  error "RSS_SLEWS needs groups of pin, rise or fall, min or max, and slew"
}
foreach {pin edge extreme slew} $slews {
  set_assigned_transition -$edge -$extreme $slew [get_pins $pin]
  puts "Trace: $timer: slew of $pin set to $slew ns ($edge, $extreme)"
}

# Report the worst check of the port
set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
if {[llength $ends] != 1} {
  error "no $side check from $port"
}
# Keep what the end gives before the report, which searches again and frees it
set end [lindex $ends 0]
set endpoint [get_full_name [get_property $end endpoint]]
set slack [get_property $end slack]
file mkdir [file dirname $output]
report_checks -from [get_ports $port] -path_delay $side -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 4 > $output

# List the cells of the reported paths that have an input held constant
# The pins come from the report, which holds the data path up to its arrival
# line and the clock path after it. Each such cell's output slew is printed
# in the form that RSS_SLEWS takes, so that another timer can be given it.
set stream [open $output]
set report [read $stream]
close $stream
set other [dict get {min max max min} $side]
set extreme $side
set listed {}
foreach line [split $report \n] {
  if {[string match "*data arrival time*" $line]} {
    set extreme $other
    continue
  }
  if {![regexp {^\s*[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+ ([v^]) (\S+/\S+) \((\S+)\)\s*$} $line -> line_slew mark name cell]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "output" || [list $name $extreme] in $listed} {
    continue
  }
  lappend listed [list $name $extreme]
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    set value [sta::pin_sim_logic_value $input]
    if {$value in {0 1}} {
      puts "Trace: $timer: the path passes $name ($cell) with [get_full_name $input] held at $value"
      puts "Trace: $timer: slew $name [expr {$mark eq "^" ? "rise" : "fall"}] $extreme $line_slew"
    }
  }
}
puts [format "Trace: %s: %s %s %s check at %s: slack %.4f ns" $timer $corner $port $side $endpoint $slack]
puts "Trace: $timer: wrote $output"
