# Floorplan and scan check
# Reads RSS_IN (the placed database) and RSS_FLOORPLAN_DEF (the floorplan's
# DEF, default beside RSS_IN). RSS_CHAINS=unstitched skips the chain check
# while the chains are not stitched yet, and says so.

set placed [expr {[info exists ::env(RSS_IN)] ? $::env(RSS_IN) : "build/flow/3_place.odb"}]
set floorplan_def [file join [file dirname $placed] 2_floorplan.def]
if {[info exists ::env(RSS_FLOORPLAN_DEF)]} {
  set floorplan_def $::env(RSS_FLOORPLAN_DEF)
}
set chains_stitched [expr {!([info exists ::env(RSS_CHAINS)] && $::env(RSS_CHAINS) eq "unstitched")}]

set failures 0
proc result {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

read_db $placed
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts "Check: $placed"

# Measure the starting utilization
# The floorplan's own instances are read from its DEF. A plain flop counts at
# the area of its scan twin until the swap has been made.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc scan_area {master} {
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    return [master_area $twin]
  }
  return [master_area $master]
}

set used_area 0.0
set definition [open $floorplan_def]
set in_components 0
while {[gets $definition line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [$db findMaster $master_name]
    if {[$master isBlock] || [$master isCore]} {
      set used_area [expr {$used_area + [scan_area $master]}]
    }
  }
}
close $definition
set utilization [expr {100.0 * $used_area / $core_area}]
result [expr {abs($utilization - 52.0) <= 2.0}] [format "starting utilization %.1f%% (52%% +/- 2)" $utilization]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isCore]} {
    set placed_area [expr {$placed_area + [scan_area $master]}]
  }
}
puts [format "Check: placed utilization %.1f%% with repair cells" [expr {100.0 * $placed_area / $core_area}]]

# Hold the die to the east pad row
# The east row sets the height when its corners leave no room for one more
# pad at the 90 um pitch.
set pad_pitch [expr {90 * $dbu}]
set east_pads {}
set east_corners {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [[$inst getBBox] xMin] < [$core xMax]} {
    continue
  }
  if {[$master getName] eq "sg13g2_Corner"} {
    lappend east_corners [$inst getBBox]
  } elseif {[$master getType] ne "PAD_SPACER"} {
    lappend east_pads [[$inst getBBox] yMin]
  }
}
set east_pads [lsort -integer $east_pads]
set step_max 0
for {set index 1} {$index < [llength $east_pads]} {incr index} {
  set step [expr {[lindex $east_pads $index] - [lindex $east_pads $index-1]}]
  set step_max [expr {max($step_max, $step)}]
}
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
result [expr {$die_height > $die_width}] [format "die %.0f x %.0f um, taller than wide" $die_width $die_height]
set row_length 0
if {[llength $east_corners] == 2} {
  lassign $east_corners first second
  set row_length [expr {max([$first yMin], [$second yMin]) - min([$first yMax], [$second yMax])}]
}
result [expr {[llength $east_pads] == 28 && $step_max <= $pad_pitch && $row_length < ([llength $east_pads] + 1) * $pad_pitch}] \
  [format "east row of %d pads, %.0f um apart at most, fills its %.0f um" \
    [llength $east_pads] [expr {$step_max / double($dbu)}] [expr {$row_length / double($dbu)}]]

# Check the macros
# Planned rows from north to south, with the side that the pins face.
set macro_plan {
  active_list 0 south active_list 1 south
  active_list 2 north active_list 3 north
  edge_store 0 south edge_store 1 south
  edge_store 2 north edge_store 3 north
  stitch_list 0 south bucket_heads 0 south bucket_heads 1 south
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [$tech getManufacturingGrid]
set macro_count 0
foreach {unit bank side} $macro_plan {
  set pattern [format {u_%s[\\/.]+u_bank_%s[\\/.]+u_macro$} $unit $bank]
  set found NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set found $inst
    }
  }
  if {$found eq "NULL"} {
    result 0 "$unit bank $bank has a macro"
    continue
  }
  incr macro_count
  set box [$found getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 \
    && ([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
  set pin_sum 0.0
  set pin_count 0
  foreach iterm [$found getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set pin_sum [expr {$pin_sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pin_count
    }
  }
  set pin_side [expr {$pin_sum / $pin_count < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
  set planned_orientation [expr {$side eq "south" ? "R0" : "MX"}]
  result [expr {$inside && $on_grid && $pin_side eq $side && [$found getOrient] eq $planned_orientation && [$found isFixed]}] \
    [format "%s bank %s inside the core, on the grids, fixed, %s with pins %s" $unit $bank [$found getOrient] $pin_side]
  set row_bottom($unit,$bank) [$box yMin]
}
result [expr {$macro_count == 11}] "$macro_count of 11 macros found"
if {$macro_count == 11} {
  set order [expr {$row_bottom(active_list,0) > $row_bottom(active_list,2) && $row_bottom(active_list,2) > $row_bottom(edge_store,0) \
    && $row_bottom(edge_store,0) > $row_bottom(edge_store,2) && $row_bottom(edge_store,2) > $row_bottom(stitch_list,0)}]
  result $order "macro rows in order from north to south"
  set south_margin [expr {($row_bottom(stitch_list,0) - [$core yMin]) / double($dbu)}]
  result [expr {$south_margin >= 330.0}] [format "row 5 %.1f um above the core's south edge (330 at least)" $south_margin]
}

# Check the monitor corner
set keepout_size [expr {300 * $dbu}]
set keepout [list [expr {[$core xMax] - $keepout_size}] [$core yMin] [$core xMax] [expr {[$core yMin] + $keepout_size}]]

proc overlaps {box region} {
  lassign $region x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc covers {box region} {
  lassign $region x1 y1 x2 y2
  return [expr {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2}]
}

set cells_inside 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] && [overlaps [$inst getBBox] $keepout]} {
    incr cells_inside
  }
}
result [expr {$cells_inside == 0}] "$cells_inside cells in the southeast keep-out"

set hard_blockage 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout]} {
    set hard_blockage 1
  }
}
result $hard_blockage "hard placement blockage over the keep-out"

set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer $keepout_layers {
  set obstructed($layer) 0
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[lsearch $keepout_layers $layer] >= 0 && [covers $box $keepout]} {
    set obstructed($layer) 1
  }
}
foreach layer $keepout_layers {
  result $obstructed($layer) "routing obstruction on $layer over the keep-out"
}

set shapes_inside 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[lsearch $keepout_layers [[$box getTechLayer] getName]] >= 0 && [overlaps $box $keepout]} {
        incr shapes_inside
      }
    }
  }
}
result [expr {$shapes_inside == 0}] "$shapes_inside supply shapes on Metal1 to Metal5 in the keep-out"

# Check the routing layers
set lowest [[$tech findLayer Metal1] getRoutingLevel]
set highest [[$tech findLayer Metal5] getRoutingLevel]
result [expr {[$block getMinRoutingLayer] == $lowest && [$block getMaxRoutingLayer] == $highest}] \
  "signal routing on Metal1 to Metal5"
result [expr {[$block getMinLayerForClock] <= $lowest && [$block getMaxLayerForClock] == $highest}] \
  "clock routing up to Metal5"

# Trace the scan chains
# Each chain starts at the core pin of a fig_data[0..7] pad and runs from
# scan data input (SCD) to output, through buffers, inverters and lockup
# latches, up to the scan-out mux.
proc next_flop {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output NULL
    if {$pin eq "SCD"} {
      lappend flops [$iterm getInst]
    } elseif {[regexp {^sg13g2_buf_} $cell]} {
      set output [[$iterm getInst] findITerm X]
    } elseif {[regexp {^sg13g2_inv_} $cell]} {
      set output [[$iterm getInst] findITerm Y]
    } elseif {[regexp {^sg13g2_dllrq_} $cell] && $pin eq "D"} {
      set output [[$iterm getInst] findITerm Q]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend flops {*}[next_flop [$output getNet]]
    }
  }
  return $flops
}

# Follow a chain's end through buffers and the scan-out mux to its pad.
proc reaches_pad {net pad depth} {
  if {$depth > 20} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $pad} {
      return 1
    }
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output NULL
    if {[regexp {^sg13g2_buf_} $cell]} {
      set output [$inst findITerm X]
    } elseif {[regexp {^sg13g2_mux2_} $cell] && $pin eq "A1"} {
      set output [$inst findITerm X]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_pad [$output getNet] $pad [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

if {!$chains_stitched} {
  puts "NOTE scan chains are not stitched yet (RSS_CHAINS=unstitched): chain lengths not checked"
} else {
  set lengths {}
  set chain_ends {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set pad [$block findInst u_pad_fig_data_$chain]
    set net [[$pad findITerm p2c] getNet]
    set length 0
    set last ""
    set visited [dict create]
    while {[llength [set flops [next_flop $net]]] == 1} {
      set flop [lindex $flops 0]
      if {[dict exists $visited [$flop getName]]} {
        break
      }
      dict set visited [$flop getName] 1
      incr length
      set last [$flop getName]
      set output [$flop findITerm Q]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        break
      }
      set net [$output getNet]
    }
    lappend lengths $length
    set pad [$block findInst u_pad_span_data_$chain]
    result [expr {$length > 0 && ![string match *sync_stage_0* $last] && [reaches_pad $net $pad 0]}] \
      "chain $chain of $length flops from fig_data\[$chain\] to span_data\[$chain\], not ending on a synchronizer's first stage"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result [expr {$shortest > 0 && $longest - $shortest <= 0.05 * $longest}] \
    "scan chains of $shortest to $longest flops, within 5%"
}

if {$failures > 0} {
  puts "Check: $failures failed"
  exit 1
}
puts "Check: all passed"
