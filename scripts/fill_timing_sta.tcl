# Slack at one corner and mode

source [file join [file dirname [info script]] .. flow setup.tcl]

set database [environment_value RSS_IN build/flow/6_finish.odb]
set parasitics [environment_value RSS_SPEF build/fill_timing/none.slow.spef]
set corner [environment_value RSS_CORNER slow]
set cells [environment_value RSS_CELLS platform]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set stem [environment_value RSS_OUT build/fill_timing/none.slow.func]
set_thread_count [environment_value RSS_THREADS 2]

proc fail {message} {
  puts "Timing: FAIL $message"
  exit 1
}

# Pick the libraries of the corner
# Each corner has a session of its own, because with both corners loaded the
# latency of a generated clock mixes them. Sign-off and the flow read the
# platform's cell library; the kit's is a later release with other delays.
switch -- $corner {
  slow {set liberty_files $slow_liberty}
  fast {set liberty_files $fast_liberty}
  default {fail "unknown corner $corner"}
}
switch -- $cells {
  platform {}
  kit {
    set cell_liberty [file tail [lindex $liberty_files 0]]
    lset liberty_files 0 $kit_dir/sg13g2_stdcell/lib/$cell_liberty
  }
  default {fail "unknown cell library $cells"}
}
foreach path [concat $liberty_files [list $database $parasitics $constraints]] {
  if {![file readable $path]} {
    fail "missing $path"
  }
}

# Read the layout and its parasitics
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints
puts "Timing: $database with $parasitics, $corner corner, $constraints"

# Check the annotation
# Every driver must have its parasitics, but for those of the pad nets,
# which the layout holds as special nets and some extractors leave out, and
# open outputs, such as those of the spare cells and of a buffer that an ECO
# has retired, which have no wire to annotate.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set block [ord::get_db_block]
set unannotated {}
set pad_drivers 0
set open_drivers 0
set expected 0

proc driver_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set cut [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$cut < 0 || $inst eq "NULL"} {
    fail "no pin or port $name in the layout"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    fail "no pin $name in the layout"
  }
  return [$iterm getNet]
}

foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr expected $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set db_net [driver_net $name]
    if {$db_net eq "NULL" || [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} {
      incr open_drivers
    } elseif {[$db_net isSpecial]} {
      incr pad_drivers
    } else {
      lappend unannotated $name
    }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line of the annotation report: $line"
  }
}
if {$pad_drivers + $open_drivers + [llength $unannotated] != $expected} {
  fail "the annotation report lists [expr {$pad_drivers + $open_drivers + [llength $unannotated]}] of $expected drivers"
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
}

# Write the slack of every endpoint
set report [open $stem.txt w]
puts $report "corner $corner"
puts $report "cells $cells"
puts $report "constraints $constraints"
puts $report "parasitics $parasitics"
puts $report "annotation $pad_drivers pad drivers and $open_drivers open outputs without parasitics"
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $report [format "setup %.4f" $setup]
puts $report [format "hold %.4f" $hold]
set count 0
foreach pin [sta::endpoints] {
  puts $report "endpoint [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
  incr count
}

# List the slew and capacitance limits that fail
# The pad cells' own pins drive the board, whose load the limits of the pad
# library cover, so they are counted apart.
tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -violators -digits 4}
set section ""
set pad_violations 0
foreach line [split $limits \n] {
  if {[regexp {^max (slew|capacitance)$} $line -> section]} {
    continue
  }
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit value slack]} {
    if {$section eq ""} {
      fail "limit report row before its section: $line"
    }
    set instance [$block findInst [file dirname $name]]
    if {$instance ne "NULL" && [[$instance getMaster] isPad]} {
      incr pad_violations
    } else {
      puts $report "violation $section $name $value $limit"
    }
  } elseif {![regexp {^(Pin\s+Limit\s+\S+\s+Slack|-+|\s*)$} $line]} {
    fail "unparsed line of the limit report: $line"
  }
}
puts $report "limits $pad_violations pad pins over their limits"

# Name the nets of the worst paths
# Pad nets are left out, as in the annotation check.
foreach check {setup hold} delay {max min} {
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    fail "no $check path"
  }
  puts $report "path $check [get_full_name [get_property $path_end endpoint]]"
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_driver]} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
      fail "no net $net in $database"
    }
    if {![$db_net isSpecial]} {
      puts $report [format "net %s %s %.4f" $check $net [get_property $point arrival]]
    }
  }
}
puts $report "end"
close $report
puts [format "Timing: %s corner, %s: worst setup %.3f ns, worst hold %.3f ns, %d endpoints" \
  $corner [file tail $constraints] $setup $hold $count]

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 3 > $stem.hold.rpt
puts "Timing: wrote $stem.txt, $stem.setup.rpt and $stem.hold.rpt"
