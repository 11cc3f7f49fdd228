# Flow timing of sign-off's worst paths

source [file join [file dirname [info script]] .. flow setup.tcl]

set database [environment_value RSS_IN build/flow/6_final.odb]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set path_lists [environment_value RSS_PATHS ""]
set output [environment_value RSS_OUT build/checks/correlation.txt]
set_thread_count [environment_value RSS_THREADS 3]

# Read the paths
# Each list is the output of the worst-paths step: one line a path with the
# sign-off slack, arrival, mode, group or port class, startpoint and endpoint.
# Register paths come from the reports, with instance names; port paths come
# from the slack tables, with pin names and no arrival.
set paths {}
foreach list $path_lists {
  set check [expr {[string match *hold* [file tail $list]] ? "hold" : "setup"}]
  set stream [open $list]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+|-)\s+(\S+)\s+(\S+)\s+(\S+) -> (\S+)\s*$} $line -> slack arrival mode group start end]} {
      set class [expr {$arrival eq "-" ? $group : "register"}]
      lappend paths [list $check $slack $mode $class $start $end]
    }
  }
  close $stream
}
if {[llength $paths] == 0} {
  error "no paths read from '$path_lists'"
}

# Read the layout in every mode at both corners
define_corners slow fast
foreach liberty $slow_liberty {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty {
  read_liberty -corner fast $liberty
}
read_db $database
set ::clock_tree_built 1
foreach mode {func shift bist} {
  read_sdc -mode $mode [regsub {func\.sdc$} $constraints $mode.sdc]
  define_scene ${mode}_slow -mode $mode -liberty $slow_liberty
  define_scene ${mode}_fast -mode $mode -liberty $fast_liberty
}
# Find a path end by its report name
# A register in a report names the path's clock pin as its start and any data
# pin as its end, the scan input included. A slack table names the pins: a
# start pin stands for its register, and an end pin for itself.
proc path_point {name kind} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] && $kind eq "to"} {
    return $pins
  }
  if {[llength $pins]} {
    set name [regsub {/[^/]+$} $name ""]
  }
  set cells [get_cells -quiet $name]
  if {[llength $cells] == 0} {
    error "no port or cell $name"
  }
  return $cells
}

# Find every path end before the extraction
foreach path $paths {
  lassign $path check signoff mode class start end
  path_point $start from
  path_point $end to
}

set_corner_wire_rc
file mkdir [file dirname $output]
extract_corner_parasitics [file rootname $output]

# Time each path in the flow
# Where a start and end meet in several path groups, the worst counts, as in
# sign-off's tables.
set stream [open $output w]
set failed 0
set differences {}
puts $stream [format "%-6s %-6s %-14s %9s %9s %9s  %s" check mode class signoff flow flow-so "startpoint -> endpoint"]
foreach path $paths {
  lassign $path check signoff mode class start end
  set scene ${mode}_[expr {$check eq "setup" ? "slow" : "fast"}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set found [find_timing_paths -scenes $scene -path_delay $delay -from [path_point $start from] -to [path_point $end to]]
  if {[llength $found] == 0} {
    puts $stream "FAIL $check $mode $class: no flow path $start -> $end"
    incr failed
    continue
  }
  set flow [tcl::mathfunc::min {*}[lmap end_path $found {get_property $end_path slack}]]
  set difference [expr {$flow - $signoff}]
  dict lappend differences "$check $class" $difference
  puts $stream [format "%-6s %-6s %-14s %9.3f %9.3f %9.3f  %s -> %s" $check $mode $class $signoff $flow $difference $start $end]
}

# Sum up each class
puts $stream ""
puts $stream [format "%-6s %-14s %6s %14s  %s" check class paths "largest |f-s|" "over 50 ps"]
set over_total 0
dict for {key values} $differences {
  lassign $key check class
  set largest [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
  set over 0
  foreach value $values {
    if {abs($value) > 0.05} {
      incr over
    }
  }
  incr over_total $over
  puts $stream [format "%-6s %-14s %6d %14.3f  %d" $check $class [llength $values] $largest $over]
}
close $stream
set stream [open $output]
puts -nonewline [read $stream]
close $stream
if {$failed} {
  puts "Correlation: FAIL $failed paths not found in the flow"
  exit 1
}
puts "Correlation: [llength $paths] paths timed, $over_total more than 50 ps from sign-off, $output"
