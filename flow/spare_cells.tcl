# Spare cells

# Each cluster holds the cells that a logic fix after tape-out usually needs,
# in the kinds that the design already uses. Inputs go to tie cells of the
# cluster, and outputs stay open, so that a metal-only ECO can take any of
# them. The clusters lie on a grid over the logic channels, and more of them
# around the units that hold the worst paths and the most logic.
set spare_kinds {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  mux2 sg13g2_mux2_1 1
  aoi22 sg13g2_a22oi_1 1
  buf4 sg13g2_buf_4 1
  sdff sg13g2_sdfrbpq_1 1
}
set spare_pitch_x 180.0
set spare_pitch_y 150.0
set spare_halo 12.0
set spare_tie_fanout 6
set spare_logic_minimum 100
set spare_units {
  merge u_core/u_merge
  group_buffer u_core/u_group_buffer
  stepper u_core/u_stepper
  span_emitter u_core/u_span_emitter
}
set spare_unit_clusters 2

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_dbu {microns} {
  return [expr {round($microns * $::spare_dbu)}]
}

# Find the rows and what covers them
set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_row_height [expr {[lindex $spare_rows 0 3] - [lindex $spare_rows 0 1]}]
set spare_site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]

set spare_obstacles {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [spare_dbu $spare_halo]
    lappend spare_obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  set halo [spare_dbu $spare_halo]
  lappend spare_obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc spare_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc spare_in_row {x y} {
  foreach row $::spare_rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Size a cluster
# The cells sit in two rows, each about half the cluster's width.
set spare_cells {}
set spare_width 0
foreach {kind master count} $spare_kinds {
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_cells $kind $master $index
    incr spare_width [[[ord::get_db] findMaster $master] getWidth]
  }
}
set spare_cluster_width [expr {$spare_width / 2 + [spare_dbu 12.0]}]
set spare_cluster_height [expr {2 * $spare_row_height}]

# Test a cluster's place
# Its box must lie on rows, clear of macros, blockages and other clusters,
# and amid placed logic, which marks a channel.
proc spare_box {x y} {
  return [list $x $y [expr {$x + $::spare_cluster_width}] [expr {$y + $::spare_cluster_height}]]
}

proc spare_fits {box taken} {
  lassign $box x0 y0 x1 y1
  foreach {x y} [list $x0 $y0 $x1 $y0 $x0 [expr {$y1 - 1}] $x1 [expr {$y1 - 1}]] {
    if {![spare_in_row $x $y]} {
      return 0
    }
  }
  foreach obstacle [concat $::spare_obstacles $taken] {
    if {[spare_overlaps $box $obstacle]} {
      return 0
    }
  }
  return 1
}

proc spare_snap {x y} {
  set row_y [lindex $::spare_rows 0 1]
  set row_x [lindex $::spare_rows 0 0]
  set y [expr {$row_y + (($y - $row_y) / $::spare_row_height) * $::spare_row_height}]
  set x [expr {$row_x + (($x - $row_x) / $::spare_site_width) * $::spare_site_width}]
  return [list $x $y]
}

# Count logic near each place
# Placed standard cells are binned on a 20 um grid.
set spare_bin [spare_dbu 20.0]
array set spare_logic {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [string match sg13g2_Corner* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {$x / $spare_bin}],[expr {$y / $spare_bin}]"
  if {[info exists spare_logic($key)]} {
    incr spare_logic($key)
  } else {
    set spare_logic($key) 1
  }
}

proc spare_logic_near {box} {
  lassign $box x0 y0 x1 y1
  set count 0
  for {set bx [expr {$x0 / $::spare_bin - 2}]} {$bx <= $x1 / $::spare_bin + 2} {incr bx} {
    for {set by [expr {$y0 / $::spare_bin - 2}]} {$by <= $y1 / $::spare_bin + 2} {incr by} {
      if {[info exists ::spare_logic($bx,$by)]} {
        incr count $::spare_logic($bx,$by)
      }
    }
  }
  return $count
}

# Search near a point
# The nearest place that fits is taken, searched outward ring by ring.
proc spare_find {x y taken} {
  set step [spare_dbu 6.0]
  for {set ring 0} {$ring <= 10} {incr ring} {
    for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
      for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        lassign [spare_snap [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]] sx sy
        set box [spare_box $sx $sy]
        if {[spare_fits $box $taken] && [spare_logic_near $box] >= $::spare_logic_minimum} {
          return $box
        }
      }
    }
  }
  return {}
}

# Lay the grid over the core
set core [$spare_block getCoreArea]
set pitch_x [spare_dbu $spare_pitch_x]
set pitch_y [spare_dbu $spare_pitch_y]
set spare_places {}
set taken {}
set column 0
for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
  set row 0
  for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    set box [spare_find $x $y $taken]
    if {[llength $box] > 0} {
      lappend spare_places [format "x%02d_y%02d" $column $row] $box
      lappend taken $box
    }
    incr row
  }
  incr column
}
set grid_clusters [expr {[llength $spare_places] / 2}]

# Add clusters at the busiest units
# Each unit gets clusters at the centre of its cells, and halfway from
# there to its farthest cell on either side.
foreach {unit prefix} $spare_units {
  set xs {}
  set ys {}
  # The database keeps the netlist's escaped hierarchy separators.
  set escaped "[string map {/ \\/} $prefix]\\/"
  foreach inst [$spare_block getInsts] {
    if {[string first $escaped [$inst getName]] == 0} {
      lassign [$inst getLocation] ix iy
      lappend xs $ix
      lappend ys $iy
    }
  }
  if {[llength $xs] == 0} {
    puts "Spares: no cells of $prefix"
    exit 1
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set left [expr {($cx + [tcl::mathfunc::min {*}$xs]) / 2}]
  set right [expr {($cx + [tcl::mathfunc::max {*}$xs]) / 2}]
  set index 0
  foreach px [list $left $right] {
    set box [spare_find $px $cy $taken]
    if {[llength $box] == 0} {
      puts "Spares: no place for a cluster of $unit"
      exit 1
    }
    lappend spare_places "${unit}_$index" $box
    lappend taken $box
    incr index
  }
}

proc spare_orient {y} {
  foreach row [$::spare_block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  return R0
}

# Create the cells and their ties
set high_master [[ord::get_db] findMaster sg13g2_tiehi]
set low_master [[ord::get_db] findMaster sg13g2_tielo]
set spare_count 0
set tie_count 0
foreach {cluster box} $spare_places {
  lassign $box x0 y0 x1 y1
  set stem spare_$cluster
  set cursor [list $x0 $x0]
  set line 0
  set placed {}

  foreach {kind master index} $spare_cells {
    set inst [odb::dbInst_create $spare_block [[ord::get_db] findMaster $master] ${stem}_${kind}_$index]
    lappend placed $inst
    incr spare_count
  }
  set ties {}
  set high [odb::dbInst_create $spare_block $high_master ${stem}_tiehi_0]
  set high_net [odb::dbNet_create $spare_block ${stem}_high_0]
  [$high findITerm L_HI] connect $high_net
  lappend ties $high

  # Tie the inputs
  # The flop's reset goes high and every other input low, at most six to a
  # tie cell, within the cells' fanout limit.
  set low_index -1
  set low_load $spare_tie_fanout
  foreach inst $placed {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "RESET_B"} {
        $iterm connect $high_net
        continue
      }
      if {$low_load == $spare_tie_fanout} {
        incr low_index
        set low [odb::dbInst_create $spare_block $low_master ${stem}_tielo_$low_index]
        set low_net [odb::dbNet_create $spare_block ${stem}_low_$low_index]
        [$low findITerm L_LO] connect $low_net
        lappend ties $low
        set low_load 0
      }
      $iterm connect $low_net
      incr low_load
    }
  }
  incr tie_count [llength $ties]

  # Place the cluster
  # Cells fill the first row up to half the width and then the second, and
  # detailed placement later legalizes them with the rest.
  set x $x0
  set y $y0
  foreach inst [concat $placed $ties] {
    set width [[$inst getMaster] getWidth]
    if {$line == 0 && $x + $width > $x0 + $spare_cluster_width} {
      set line 1
      set x $x0
      set y [expr {$y0 + $spare_row_height}]
    }
    $inst setLocation $x $y
    $inst setOrient [spare_orient $y]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set x [expr {$x + $width}]
  }
}
foreach net [$spare_block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect

# List the spares
# The list goes beside the database, and the layout check counts the final
# layout against it.
set spare_list [open $spare_list_file w]
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $spare_list "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $spare_list

set spare_area 0.0
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($spare_dbu * $spare_dbu)}]
  }
}
puts [format "Spares: %d clusters (%d on the grid, %d at units), %d spare cells, %d tie cells, %.0f um2" \
  [expr {[llength $spare_places] / 2}] $grid_clusters [expr {[llength $spare_places] / 2 - $grid_clusters}] \
  $spare_count $tie_count $spare_area]
