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

proc arrival {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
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
