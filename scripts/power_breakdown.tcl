# Power breakdown of a signed-off layout

# Inputs
# The script runs in the open timer that sign-off uses, since the router
# reads neither sign-off's database nor its activity file's setters.
# RSS_POWER_DIR is sign-off's power folder, whose script names the
# libraries, the final database, the typical extraction and the workload's
# activity. The breakdown is priced as sign-off prices it, then once more
# with the registers' data pins held still, which leaves the power that
# their clock pins take.
set power_dir [file normalize $::env(RSS_POWER_DIR)]
set output [file normalize $::env(RSS_OUT)]
set stream [open $power_dir/power.tcl]
set text [read $stream]
close $stream
namespace eval ::so {}
foreach line [split $text \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
foreach key {libs odb spef annotate} {
  if {![info exists ::so::$key]} {
    error "no $key in $power_dir/power.tcl"
  }
  set $key [set ::so::$key]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
source $annotate

# Clock network
# Every instance reached from a clock pad through buffers, inverters, clock
# gates and clock muxes, up to the register and macro clock pins.
set block [ord::get_db_block]
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
set clock_cells [dict create]
set pending {}
foreach pad {u_pad_core_clk u_pad_fig_clk u_pad_spi_sclk} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    error "no clock pad $pad"
  }
  lappend pending [[$inst findITerm p2c] getNet]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set passes [expr {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)_} $cell] && $pin in {A CLK A0 A1 GATE}}]
    if {[string match sg13g2_mux2_* $cell] && ![regexp {clock_mux} [$inst getName]]} {
      set passes 0
    }
    if {!$passes || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    set next [output_iterm $inst]
    if {$next ne "NULL"} {
      lappend pending [$next getNet]
    }
  }
}
# The span divider's output feeds the span clock mux
foreach inst [$block getInsts] {
  if {[regexp {clock_mux\\/u_cell$} [$inst getName]] && ![dict exists $clock_cells [$inst getName]]} {
    dict set clock_cells [$inst getName] 1
    lappend pending [[output_iterm $inst] getNet]
  }
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|slgcp)_} $cell] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    set next [output_iterm $inst]
    if {$next ne "NULL"} {
      lappend pending [$next getNet]
    }
  }
}

# Unit of each clock cell
# A clock cell belongs to the unit that holds most of the registers below it.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_core/(u_[a-z_]+)/} $name -> unit]} {
    return $unit
  }
  if {[regexp {^u_core/} $name]} {
    return core_top
  }
  if {[regexp {^spare_} $name]} {
    return spares
  }
  if {[regexp {^u_pad_} $name]} {
    return pads
  }
  return top
}
proc sink_units {inst depth} {
  set counts [dict create]
  set out [output_iterm $inst]
  if {$out eq "NULL" || $depth > 40} {
    return $counts
  }
  foreach iterm [[$out getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $::clock_cells [$load getName]]} {
      dict for {unit count} [sink_units $load [expr {$depth + 1}]] {
        dict incr counts $unit $count
      }
    } else {
      dict incr counts [unit_of [$load getName]]
    }
  }
  return $counts
}
set clock_unit [dict create]
dict for {name flag} $clock_cells {
  set counts [sink_units [$block findInst $name] 0]
  set best top
  set most -1
  dict for {unit count} $counts {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  dict set clock_unit $name $best
}

# Registers behind a clock gate
proc gated_by {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  set net [$clock getNet]
  for {set step 0} {$step < 40} {incr step} {
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL"} {
      return ""
    }
    set cell [[$source getMaster] getName]
    if {[string match sg13g2_*lgcp_* $cell]} {
      return [string map {\\ {}} [$source getName]]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $cell]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Price every instance twice
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
    lappend registers $inst
  }
}
set table [open $output w]
puts $table "instance\tcell\tclass\tunit\tgate\ttotal_w\tclock_pin_w"
set full [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  dict set full $name [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
}
foreach inst $registers {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK GATE_N} || [$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]/$pin
    set sta_pin [get_pins -quiet $name]
    if {[llength $sta_pin] == 0} {
      continue
    }
    # Take the duty from the table, since reading a pin's activity here
    # would propagate the whole design's activity again for each pin.
    set key [string map {/ .} $name]
    if {![info exists ::so::activity($key)]} {
      error "no activity for $name"
    }
    sta::set_power_pin_activity $sta_pin 0 [lindex $::so::activity($key) 1]
  }
}
set still [dict create]
foreach inst $registers {
  set sta_inst [get_cells [string map {\\ {}} [$inst getName]]]
  dict set still [string map {\\ {}} [$inst getName]] [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
}
foreach inst [$block getInsts] {
  set raw [$inst getName]
  set name [string map {\\ {}} $raw]
  if {![dict exists $full $name]} {
    continue
  }
  set cell [[$inst getMaster] getName]
  set gate ""
  set clock_pin 0.0
  if {[string match sg13g2_IOPad* $cell] || $cell eq "bondpad_70x70"} {
    set class pad
  } elseif {[[$inst getMaster] isBlock]} {
    set class macro
  } elseif {[dict exists $clock_cells $raw]} {
    set class clock
  } elseif {[dict exists $still $name]} {
    set class register
    set clock_pin [dict get $still $name]
    set gate [gated_by $inst]
  } else {
    set class logic
  }
  if {$class eq "clock"} {
    set unit [dict get $clock_unit $raw]
  } else {
    set unit [unit_of $raw]
  }
  puts $table [join [list $name $cell $class $unit $gate [dict get $full $name] $clock_pin] \t]
}
close $table
puts "Breakdown: [dict size $clock_cells] clock cells, [llength $registers] registers, wrote $output"
