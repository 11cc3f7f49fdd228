# Routed layout check

proc environment_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [environment_value RSS_IN build/flow/6_finish.odb]
set floorplan_def [environment_value RSS_FLOORPLAN_DEF [file join [file dirname $database] 2_floorplan.def]]
set chain_file [environment_value RSS_CHAINS build/checks/chains.f]
set region_file [environment_value RSS_OUT build/checks/keepout.txt]
set spare_file [environment_value RSS_SPARES [file join [file dirname $floorplan_def] 3_place.spares]]
set used_file [environment_value RSS_SPARES_USED ""]

set failures 0
proc result {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

# Stop on anything that cannot be measured
proc unmeasured {message} {
  puts "FAIL $message"
  puts "Layout: cannot go on"
  exit 1
}

foreach path [list $database $floorplan_def $spare_file] {
  if {![file readable $path]} {
    unmeasured "missing $path"
  }
}
puts "Layout: reading $database"
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set metals {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    unmeasured "layer $name not in the technology"
  }
  lappend metals $layer
}
set top_signal_level [[lindex $metals end] getRoutingLevel]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Measure the starting utilization
# The floorplan's DEF lists the cells before repair and tree buffers. A plain
# flop counts at the area of its scan twin, as the floorplan was sized.
puts "Layout: starting utilization from $floorplan_def"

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
set counted 0
set in_components 0
set definition [open $floorplan_def]
while {[gets $definition line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      unmeasured "floorplan cell $name of unknown master $master_name"
    }
    if {[$master isBlock] || [$master isCore]} {
      set used_area [expr {$used_area + [scan_area $master]}]
      incr counted
    }
  }
}
close $definition
if {$counted == 0} {
  unmeasured "no core cells or macros in $floorplan_def"
}
set utilization [expr {100.0 * $used_area / $core_area}]
result [expr {abs($utilization - 52.0) <= 2.0}] \
  [format "starting utilization %.1f%% of %d cells and macros (52%% +/- 2)" $utilization $counted]

# Hold the die to the side pad rows
# The longer of the east and west rows sets the height when its corners
# leave no room for one more pad at the 90 um pitch.
puts "Layout: die and side pad rows"
set pad_pitch [expr {90 * $dbu}]

proc side_row {side} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pads {}
  set corners {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {![$master isPad]} {
      continue
    }
    if {($side eq "east" && [$box xMin] < [$core xMax]) || ($side eq "west" && [$box xMax] > [$core xMin])} {
      continue
    }
    if {[$master getName] eq "sg13g2_Corner"} {
      lappend corners $box
    } elseif {[$master getType] ne "PAD_SPACER"} {
      lappend pads [$box yMin]
    }
  }
  set pads [lsort -integer $pads]
  set step_max 0
  for {set index 1} {$index < [llength $pads]} {incr index} {
    set step_max [expr {max($step_max, [lindex $pads $index] - [lindex $pads $index-1])}]
  }
  set length 0
  if {[llength $corners] == 2} {
    lassign $corners first second
    set length [expr {max([$first yMin], [$second yMin]) - min([$first yMax], [$second yMax])}]
  }
  return [list [llength $pads] $step_max $length]
}

set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
result [expr {$die_height > $die_width}] [format "die %.0f x %.0f um, taller than wide" $die_width $die_height]

lassign [side_row east] east_count east_step east_length
lassign [side_row west] west_count west_step west_length
set longest [expr {max($east_count, $west_count)}]
set row_length [expr {min($east_length, $west_length)}]
result [expr {$east_count == 28 && $west_count == 27 && $row_length > 0 \
    && $longest * $pad_pitch <= $row_length && $row_length < ($longest + 1) * $pad_pitch}] \
  [format "east row of %d pads and west row of %d set the height: %.0f um between corners, room for %d pads and not %d" \
    $east_count $west_count [microns $row_length] $longest [expr {$longest + 1}]]
result [expr {$east_step > 0 && $east_step <= $pad_pitch}] \
  [format "east pads %.0f um apart at most (90)" [microns $east_step]]

# Find the monitor corner
set keepout_size [expr {300 * $dbu}]
set keepout [list [expr {[$core xMax] - $keepout_size}] [$core yMin] [$core xMax] [expr {[$core yMin] + $keepout_size}]]
puts [format "Layout: southeast keep-out %.2f %.2f %.2f %.2f um" {*}[lmap value $keepout {microns $value}]]

proc overlaps {box region} {
  lassign $region x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc is_metal {layer} {
  return [expr {$layer ne "NULL" && [lsearch -exact $::metals $layer] >= 0}]
}

# Take a via by its metal layers, since its box covers both enclosures.
proc via_layers {via} {
  if {$via eq "NULL"} {
    return {}
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

proc touches_metal {layers} {
  foreach layer $layers {
    if {[is_metal $layer]} {
      return 1
    }
  }
  return 0
}

# Check the corner for cells
set cells_inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} {
    lappend cells_inside [$inst getName]
  }
}
result [expr {[llength $cells_inside] == 0}] \
  "[llength $cells_inside] cells in the southeast keep-out[expr {[llength $cells_inside] ? ", first [lindex $cells_inside 0]" : ""}]"

# Check the corner for metal
# Signal wires and vias, special wires, port pins and fill are all looked at.
puts "Layout: shapes on Metal1 to Metal5 in the keep-out"
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set wires_inside 0
set vias_inside 0
set special_inside 0
set pins_inside 0
set fill_inside 0
set first_net ""
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [overlaps [$wire getBBox] $keepout]} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {![overlaps $shape $keepout]} {
        continue
      }
      if {[$shape isVia]} {
        set layers [via_layers [$shape getTechVia]]
        if {[llength $layers] == 0} {
          set layers [via_layers [$shape getVia]]
        }
        if {[touches_metal $layers]} {
          incr vias_inside
          set first_net [expr {$first_net eq "" ? [$net getName] : $first_net}]
        }
      } elseif {[is_metal [$shape getTechLayer]]} {
        incr wires_inside
        set first_net [expr {$first_net eq "" ? [$net getName] : $first_net}]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![overlaps $box $keepout]} {
        continue
      }
      if {[$box isVia]} {
        set layers [via_layers [$box getTechVia]]
        if {[llength $layers] == 0} {
          set layers [via_layers [$box getBlockVia]]
        }
      } else {
        set layers [list [$box getTechLayer]]
      }
      if {[touches_metal $layers]} {
        incr special_inside
        set first_net [expr {$first_net eq "" ? [$net getName] : $first_net}]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box $keepout] && [is_metal [$box getTechLayer]]} {
        incr pins_inside
      }
    }
  }
}
foreach fill [$block getFills] {
  set box [$fill getRect]
  if {[overlaps $box $keepout] && [is_metal [$fill getTechLayer]]} {
    incr fill_inside
  }
}
set shapes_inside [expr {$wires_inside + $vias_inside + $special_inside + $pins_inside + $fill_inside}]
result [expr {$shapes_inside == 0}] \
  [format "%d shapes on Metal1 to Metal5 in the keep-out: %d wires, %d vias, %d special, %d pins, %d fill%s" \
    $shapes_inside $wires_inside $vias_inside $special_inside $pins_inside $fill_inside \
    [expr {$first_net ne "" ? ", first on $first_net" : ""}]]

# Check the signal layers
# Supply nets may use TopMetal1 and TopMetal2, signals stop at Metal5.
puts "Layout: signal nets above Metal5"
proc above_signal_layers {layers} {
  foreach layer $layers {
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $::top_signal_level} {
      return 1
    }
  }
  return 0
}

set signal_nets 0
set routed_nets 0
set high_shapes 0
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set high 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set layers [via_layers [$shape getTechVia]]
        if {[llength $layers] == 0} {
          set layers [via_layers [$shape getVia]]
        }
      } else {
        set layers [list [$shape getTechLayer]]
      }
      incr high [above_signal_layers $layers]
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set layers [via_layers [$box getTechVia]]
        if {[llength $layers] == 0} {
          set layers [via_layers [$box getBlockVia]]
        }
      } else {
        set layers [list [$box getTechLayer]]
      }
      incr high [above_signal_layers $layers]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr high [above_signal_layers [list [$box getTechLayer]]]
      }
    }
  }
  if {$high > 0} {
    incr high_shapes $high
    lappend high_nets [$net getName]
  }
}
if {$routed_nets == 0} {
  unmeasured "no routed signal net in $database"
}
result [expr {$high_shapes == 0}] \
  [format "%d of %d signal nets (%d routed) have %d wires, vias or pins above Metal5%s" \
    [llength $high_nets] $signal_nets $routed_nets $high_shapes \
    [expr {[llength $high_nets] ? ", first [lindex $high_nets 0]" : ""}]]

# Count the spare cells
# Every spare listed at placement must still stand, with its own master,
# clear of macros and the keep-out. One that no ECO list names must still
# have each input on a tie cell of its cluster and its output open.
puts "Layout: spare cells from $spare_file"
set used {}
if {$used_file ne ""} {
  if {![file readable $used_file]} {
    unmeasured "missing $used_file"
  }
  set listing [open $used_file]
  foreach name [split [read $listing]] {
    if {$name ne ""} {
      lappend used $name
    }
  }
  close $listing
}
set listing [open $spare_file]
set spares {}
while {[gets $listing line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(spare_(\S+?)_(tiehi|tielo|[a-z0-9]+)_\d+) (sg13g2_\S+)$} $line -> name cluster kind master]} {
    close $listing
    unmeasured "unparsed line in $spare_file: $line"
  }
  lappend spares [list $name $cluster $kind $master]
}
close $listing
if {[llength $spares] == 0} {
  unmeasured "no spare cells in $spare_file"
}

set clusters [dict create]
set missing {}
set misplaced {}
set taken {}
set spare_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach spare $spares {
  lassign $spare name cluster kind master
  dict incr clusters $cluster
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    lappend missing $name
    continue
  }
  set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
  set box [$inst getBBox]
  set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[overlaps $box $keepout]} {
    lappend misplaced $name
  }
  foreach macro $macro_boxes {
    if {[overlaps $macro $region]} {
      lappend misplaced $name
    }
  }
  if {$kind in {tiehi tielo} || $name in $used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      set tied 0
      if {$net ne "NULL" && [string match "spare_${cluster}_*" [$net getName]]} {
        foreach driver [$net getITerms] {
          if {[string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend taken "$name/[$mterm getName]"
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend taken "$name/[$mterm getName]"
    }
  }
}
result [expr {[llength $missing] == 0}] \
  [format "%d spare clusters of %d cells, %d missing or changed%s" [dict size $clusters] [llength $spares] \
    [llength $missing] [expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]]
result [expr {[llength $taken] == 0}] \
  [format "%d spare pins in use beyond the %d spares that the ECO lists name%s" [llength $taken] [llength $used] \
    [expr {[llength $taken] ? ", first [lindex $taken 0]" : ""}]]
result [expr {[llength $misplaced] == 0}] \
  [format "%d spare cells over a macro or in the keep-out" [llength $misplaced]]
puts [format "Layout: spare and tie cells take %.0f um2, %.2f%% of the core" $spare_area [expr {100.0 * $spare_area / $core_area}]]

# Compare the scan chain lengths
# The chains are traced in this database beforehand, into the scan bench's
# plusargs.
puts "Layout: scan chains from $chain_file"
if {![file readable $chain_file]} {
  unmeasured "missing $chain_file"
}
set lengths [dict create]
set plusargs [open $chain_file]
while {[gets $plusargs line] >= 0} {
  if {[regexp {^\+scan_flops_(\d+)=(\d+)$} $line -> chain length]} {
    dict set lengths $chain $length
  } elseif {![regexp {^\+scan_(cycles|inverted)_\d+=\d+$} $line] && [string trim $line] ne ""} {
    close $plusargs
    unmeasured "unparsed line in $chain_file: $line"
  }
}
close $plusargs
if {[dict size $lengths] != 8} {
  unmeasured "[dict size $lengths] of 8 chains in $chain_file"
}
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
result [expr {$shortest > 0 && $spread <= 5.0}] \
  [format "scan chains of %d to %d flops, %.2f%% apart (5%% at most)" $shortest $longest $spread]

# Hand the corner and die to the GDS check
file mkdir [file dirname $region_file]
set output [open $region_file w]
puts $output [format "keepout %.3f %.3f %.3f %.3f" {*}[lmap value $keepout {microns $value}]]
puts $output [format "die %.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
close $output
puts "Layout: wrote $region_file"

if {$failures > 0} {
  puts "Layout: $failures failed"
  exit 1
}
puts "Layout: all passed"
