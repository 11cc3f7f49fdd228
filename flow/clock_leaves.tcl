# Clock tree leaves

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc arrival {iterm} {
  set name [pin_name $iterm]
  if {[info exists ::measured_arrivals]} {
    if {![dict exists $::measured_arrivals $name]} {
      error "no measured arrival at $name"
    }
    return [dict get $::measured_arrivals $name]
  }
  return [get_property [get_pins $name] arrival_max_rise]
}

# Measure the arrivals on the extraction alone
# A scene defined again on an extraction is timed beside the scene of the
# estimate, and a pin's arrival takes the worse of both. The arrivals are
# therefore read in a session of its own, on the DEF and the slow corner's
# extraction, and the leaves are judged by that table.
proc measure_arrivals {stem groups} {
  set command [environment_value RSS_EXTRACT_RUN ""]
  if {$command eq ""} {
    error "RSS_EXTRACT_RUN must give the command that runs the arrival script"
  }
  set stream [open $stem.arrival_pins w]
  dict for {name iterms} $groups {
    foreach iterm $iterms {
      puts $stream [pin_name $iterm]
    }
  }
  close $stream
  write_def $stem.arrivals.def
  set script [file normalize [file join $::flow_dir .. scripts clock_arrivals.tcl]]
  set failed [catch {exec env RSS_IN=$stem.arrivals.def RSS_SPEF=$stem.slow.spef RSS_PINS=$stem.arrival_pins \
    RSS_OUT=$stem.arrivals.tsv {*}$command $script > $stem.arrivals.log 2>@1} message]
  if {$failed || ![file exists $stem.arrivals.tsv]} {
    error "arrivals of $stem.arrivals.def failed ($message); see $stem.arrivals.log"
  }
  file delete $stem.arrivals.def
  set ::measured_arrivals [dict create]
  set stream [open $stem.arrivals.tsv]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name value
    dict set ::measured_arrivals $name $value
  }
  close $stream
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Register clock pins under a tree net
# Only pins that take the root's rising edge count, behind clock gates too.
proc registers_under {root} {
  set found {}
  set pending [list $root 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net polarity]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[is_repeater $inst] || [string match sg13g2_slgcp_* $cell]} {
        lappend pending [output_net $inst] [expr {$polarity ^ [string match *inv* $cell]}]
      } elseif {!$polarity && [[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc leaf_groups {root held} {
  set groups [dict create]
  foreach iterm [registers_under $root] {
    if {[$iterm getInst] in $held} {
      continue
    }
    set source [[driver [$iterm getNet]] getInst]
    dict lappend groups [$source getName] $iterm
  }
  return $groups
}

proc leaf_span {iterms} {
  set values [lmap iterm $iterms {arrival $iterm}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc register_span {groups} {
  set earliest 1e9
  set latest 0.0
  dict for {name iterms} $groups {
    lassign [leaf_span $iterms] low high
    set earliest [expr {min($earliest, $low)}]
    set latest [expr {max($latest, $high)}]
  }
  return [list $earliest $latest]
}

# Delay the early leaves
# Each leaf whose earliest register comes before the target gets a buffer
# ahead of its driver, unless its latest register would then pass the
# latest of the tree. A kept clock gate is freed while its input gets the
# buffer. Returns the number of leaves delayed.
proc delay_early_leaves {groups target latest cell buffer_prefix net_prefix {step_delay 0.1}} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set delayed 0
  dict for {name iterms} $groups {
    lassign [leaf_span $iterms] low high
    if {$low >= $target || $high + $step_delay > $latest} {
      continue
    }
    set leaf [[ord::get_db_block] findInst $name]
    if {[string match sg13g2_slgcp_* [[$leaf getMaster] getName]]} {
      set input [$leaf findITerm CLK]
    } else {
      set input [$leaf findITerm A]
    }
    set pin [get_pins [string map {\\ {}} $name]/[[$input getMTerm] getName]]
    lassign [location $input] x y
    set kept [$leaf isDoNotTouch]
    if {$kept} {
      $leaf setDoNotTouch 0
    }
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name ${buffer_prefix}_$delayed -net_name ${net_prefix}_$delayed
    if {$kept} {
      $leaf setDoNotTouch 1
    }
    incr delayed
  }
  return $delayed
}
