# Flow timing of sign-off's worst paths

source [file join [file dirname [info script]] .. flow setup.tcl]

set database [environment_value RSS_IN build/flow/6_final.odb]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set path_lists [environment_value RSS_PATHS ""]
set output [environment_value RSS_OUT build/checks/correlation.txt]
set_thread_count [environment_value RSS_THREADS 4]

# Read the paths
# Each list is the output of the worst-paths step: one line a path with the
# sign-off slack, arrival, mode, group, startpoint and endpoint.
set paths {}
foreach list $path_lists {
  set check [expr {[string match *hold* [file tail $list]] ? "hold" : "setup"}]
  set stream [open $list]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)\s+(\S+)\s+(\S+) -> (\S+)\s*$} $line -> slack arrival mode group start end]} {
      lappend paths [list $check $slack $mode $start $end]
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
proc path_point {name kind} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  # A register names the path's clock pin as its start and any data pin as
  # its end, the scan input included.
  set cells [get_cells -quiet $name]
  if {[llength $cells] == 0} {
    error "no port or cell $name"
  }
  return $cells
}

# Find every path end before the extraction
foreach path $paths {
  lassign $path check signoff mode start end
  path_point $start from
  path_point $end to
}

set_corner_wire_rc
file mkdir [file dirname $output]
extract_corner_parasitics [file rootname $output]

# Time each path in the flow
set stream [open $output w]
set failed 0
puts $stream [format "%-6s %-6s %9s %9s %9s  %s" check mode signoff flow flow-so "startpoint -> endpoint"]
foreach path $paths {
  lassign $path check signoff mode start end
  set scene ${mode}_[expr {$check eq "setup" ? "slow" : "fast"}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set found [find_timing_paths -scenes $scene -path_delay $delay -from [path_point $start from] -to [path_point $end to]]
  if {[llength $found] == 0} {
    puts $stream "FAIL $check $mode: no flow path $start -> $end"
    incr failed
    continue
  }
  set flow [get_property [lindex $found 0] slack]
  puts $stream [format "%-6s %-6s %9.3f %9.3f %9.3f  %s -> %s" $check $mode $signoff $flow [expr {$flow - $signoff}] $start $end]
}
close $stream
set stream [open $output]
puts -nonewline [read $stream]
close $stream
if {$failed} {
  puts "Correlation: FAIL $failed paths not found in the flow"
  exit 1
}
puts "Correlation: [llength $paths] paths timed, $output"
