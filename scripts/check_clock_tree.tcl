# Clock tree check at one corner

source [file join [file dirname [info script]] .. flow setup.tcl]

set database [environment_value RSS_IN build/flow/6_finish.odb]
set corner [environment_value RSS_CORNER slow]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set work_dir [environment_value RSS_OUT build/checks]

set failures 0
proc result {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc unmeasured {message} {
  puts "FAIL $message"
  puts "Clock tree: cannot go on"
  exit 1
}

# Read one corner
# Each corner has a session of its own, because with both corners loaded the
# latency of a generated clock mixes them.
switch -- $corner {
  slow {set liberty_files $slow_liberty}
  fast {set liberty_files $fast_liberty}
  default {unmeasured "unknown corner $corner"}
}
foreach path [concat $liberty_files [list $database $constraints]] {
  if {![file readable $path]} {
    unmeasured "missing $path"
  }
}
puts "Clock tree: $database at the $corner corner"
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
source $wire_rc_script

# Time the trees without the OCV derate
# The tree builder bounds nominal skew, and a late derate on every pin would
# stretch both the insertion delay and the skew by 5%.
unset_timing_derate

# Read the layout's extraction
# The wires are extracted as the flow and sign-off extract them, by
# OpenROAD's extractor from the DEF with the corner's capacitance scale. The
# router's own extractor, which this check used before, put the pad ring's
# metal on the clock pads' nets and gave long clock trunks less resistance.
file mkdir $work_dir
set stem [file join $work_dir clock_tree_$corner]
if {[catch {read_spef [write_corner_spef $stem [extract_layout $stem] $corner]} message]} {
  unmeasured "no extraction: $message"
}

# Read the clock edges
set properties_file [file join $work_dir clocks_$corner.rpt]
report_clock_properties > $properties_file
set report [open $properties_file]
while {[gets $report line] >= 0} {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)(\s+\(generated\))?$} $line -> name period rise fall]} {
    set edges($name) [list $period $rise $fall]
  } elseif {[regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
    puts $line
  } elseif {![regexp {^Clock\s+Period\s+Waveform$} $line] && ![regexp {^-+$} $line] && [string trim $line] ne ""} {
    close $report
    unmeasured "unparsed line in $properties_file: $line"
  }
}
close $report

# Measure the latency at a clock pin
# A pin sees one transition from each source edge, the earlier one from the
# first edge of the waveform. The latency of the edge that triggers the
# register is its arrival less the time of that edge. The two latencies must
# lie within a quarter period of each other, or the transitions could not be
# told apart.
proc latency {pin clock edge} {
  lassign $::edges($clock) period rise fall
  set rise_arrival [get_property $pin arrival_max_rise]
  set fall_arrival [get_property $pin arrival_max_fall]
  set rise_latency [expr {min($rise_arrival, $fall_arrival) - $rise}]
  set fall_latency [expr {max($rise_arrival, $fall_arrival) - $fall}]
  if {$rise_latency < 0 || $fall_latency < 0 || abs($rise_latency - $fall_latency) >= $period / 4} {
    unmeasured [format "latencies %.3f and %.3f ns of %s at %s cannot be told apart" \
      $rise_latency $fall_latency $clock [get_full_name $pin]]
  }
  return [expr {$edge eq "rise" ? $rise_latency : $fall_latency}]
}

# Keep the pins that a clock reaches alone
# The test clock muxes make every register a core_clk register by
# structure, and case analysis takes the other clocks off in this mode.
proc clock_pins {clock edge} {
  set found {}
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    set names [lmap item [get_property $pin clocks] {get_full_name $item}]
    if {[lsearch -exact $names $clock] < 0} {
      continue
    }
    if {[llength $names] > 1} {
      unmeasured "[get_full_name $pin] is reached by [join $names {, }]"
    }
    lappend found $pin
  }
  return $found
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

# Find the registers that make the generated clocks
# The span divider and the forward register are tapped off the core_clk
# tree ahead of its registers on purpose, so that their own clocks line up.
set source_registers [dict create]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach cell [get_fanin -to [get_property $clock sources] -only_cells -flat] {
    if {[get_full_name $cell] ne "" && [get_property $cell is_sequential]} {
      dict set source_registers [get_full_name $cell] [get_full_name $clock]
    }
  }
}
if {[dict size $source_registers] == 0} {
  unmeasured "no register makes a generated clock"
}

# Check every clock
# Registers of each triggering edge are held to the tree's skew bound. The
# SRAM clock pins and the registers of the generated clocks are tapped ahead
# on purpose, so they are reported beside them and not bounded.
set skew_limit 0.3
set table {}

# Status registers clocked ahead
# The tree stage taps the irq, bist_done and bist_fail registers early for
# their output budget, so they too are reported and not bounded.
set early_patterns {u_core/u_register_file/irq$* u_core/u_bist_sequencer/done$* u_core/u_bist_sequencer/fail$*}
proc is_early {name} {
  foreach pattern $::early_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
foreach clock {core_clk span_clk_int fig_clk spi_sclk} {
  if {![info exists edges($clock)]} {
    unmeasured "no clock $clock in $constraints"
  }
  set rise_pins [clock_pins $clock rise]
  set fall_pins [clock_pins $clock fall]
  set fall_names [lmap pin $fall_pins {get_full_name $pin}]
  foreach pin $rise_pins {
    if {[lsearch -exact $fall_names [get_full_name $pin]] >= 0} {
      unmeasured "[get_full_name $pin] triggers on both edges of $clock"
    }
  }
  set registers(rise) {}
  set registers(fall) {}
  set named(rise) {}
  set named(fall) {}
  set macros {}
  set sources {}
  set early {}
  foreach edge {rise fall} pins [list $rise_pins $fall_pins] {
    foreach pin $pins {
      set value [latency $pin $clock $edge]
      set inst [get_property $pin instance]
      set master [[ord::get_db] findMaster [get_property $inst ref_name]]
      if {$master eq "NULL"} {
        unmeasured "no master for [get_full_name $pin]"
      }
      if {[$master isBlock]} {
        lappend macros $value
      } elseif {[dict exists $source_registers [get_full_name $inst]]} {
        lappend sources [list [dict get $source_registers [get_full_name $inst]] $value]
      } elseif {[is_early [get_full_name $inst]]} {
        lappend early [list [get_full_name $inst] $value]
      } else {
        lappend registers($edge) $value
        lappend named($edge) [list $value [get_full_name $pin]]
      }
    }
  }
  if {[llength $registers(rise)] == 0} {
    unmeasured "$clock reaches no register on its rising edge"
  }
  foreach edge {rise fall} word {rising falling} {
    if {[llength $registers($edge)] == 0} {
      continue
    }
    lassign [summary $registers($edge)] count low mean high skew
    result [expr {$skew <= $skew_limit}] \
      [format "%s %s, %s edge: %d registers, insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns (%.1f at most)" \
        $clock $corner $word $count $low $mean $high $skew $skew_limit]
    set sorted [lsort -real -index 0 $named($edge)]
    puts [format "Clock tree: %s %s, %s edge: earliest %s, latest %s" \
      $clock $corner $word [lindex $sorted 0 1] [lindex $sorted end 1]]
    lappend table [list $clock "$word registers" $count $low $mean $high $skew]
  }
  if {[llength $macros] > 0} {
    lassign [summary $macros] count low mean high skew
    puts [format "Clock tree: %s %s, SRAM clock pins: %d, insertion %.3f / %.3f / %.3f ns, spread %.3f ns" \
      $clock $corner $count $low $mean $high $skew]
    lappend table [list $clock "SRAM clock pins" $count $low $mean $high $skew]
  }
  foreach register $early {
    lassign $register name value
    puts [format "Clock tree: %s %s, status register %s clocked ahead: insertion %.3f ns" $clock $corner $name $value]
    lappend table [list $clock "$name ahead" 1 $value $value $value 0.0]
  }
  foreach source $sources {
    lassign $source made value
    puts [format "Clock tree: %s %s, source register of %s: insertion %.3f ns" $clock $corner $made $value]
    lappend table [list $clock "$made source" 1 $value $value $value 0.0]
  }
}

# Count the SRAM clock pins
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set sram_rows [lsearch -all -inline -index 1 $table "SRAM clock pins"]
set sram_pins [expr {[llength $sram_rows] ? [lindex $sram_rows 0 2] : 0}]
result [expr {$macro_count > 0 && $sram_pins >= $macro_count}] \
  "$sram_pins SRAM clock pins on core_clk for $macro_count macros"

# Check the forwarded clock
# span_clk has no register on the chip. Its insertion delay is that of its
# own edge at the span_clk pin.
if {![info exists edges(span_clk)]} {
  unmeasured "no clock span_clk in $constraints"
}
set port [get_ports span_clk]
if {[llength $port] != 1 || [lsearch -exact [lmap item [get_property $port clocks] {get_full_name $item}] span_clk] < 0} {
  unmeasured "span_clk does not reach its pin"
}
set forwarded [latency $port span_clk rise]
result 1 [format "span_clk %s, forwarded: pin span_clk, insertion %.3f ns from its rising edge at %.2f ns" \
  $corner $forwarded [lindex $edges(span_clk) 1]]
lappend table [list span_clk "pin span_clk" 1 $forwarded $forwarded $forwarded 0.0]

# Print the table
puts "Clock tree: $corner corner, insertion delays in ns"
puts [format "  %-13s %-19s %6s %7s %7s %7s %7s" clock sinks count min mean max skew]
foreach row $table {
  puts [format "  %-13s %-19s %6d %7.3f %7.3f %7.3f %7.3f" {*}$row]
}

if {$failures > 0} {
  puts "Clock tree: $failures failed at the $corner corner"
  exit 1
}
puts "Clock tree: all passed at the $corner corner"
