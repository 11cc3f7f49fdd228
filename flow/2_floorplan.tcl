# Floorplan of rss_chip
# Reads RSS_NETLIST, writes RSS_OUT (a database, with a DEF of the same name),
# runs on RSS_THREADS threads.

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set netlist [environment_value RSS_NETLIST build/synth/rss_chip.synth.v]
set floorplan_database [environment_value RSS_OUT build/flow/2_floorplan.odb]
set_thread_count [environment_value RSS_THREADS 8]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the design
read_lef $technology_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach liberty $slow_liberty {
  read_liberty $liberty
}
read_verilog $netlist
link_design rss_chip

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sum cell and macro area
# A plain flop is counted at the area of its scan twin (sg13g2_dfrbp_1 as
# sg13g2_sdfrbp_1), since the scan swap after the floorplan grows it to that.
set cell_area 0.0
set scan_cell_area 0.0
set macro_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {![$master isCore]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    incr flop_count
  }
  set scan_cell_area [expr {$scan_cell_area + $area}]
}
puts [format "Floorplan: %d macros, %.0f um2" [llength $macros] $macro_area]
puts [format "Floorplan: cells %.0f um2, %.0f um2 with %d flops counted as scan flops" \
  $cell_area $scan_cell_area $flop_count]

# Swap in the scan flops
source $flow_dir/scan_swap.tcl

# Order the pads
# Each side is listed from its south or west end. The supply pads of the east
# and south rows sit next to the southeast corner, the span pads around
# span_clk in the northern part of the east row, the figure pads around
# fig_clk in the southern part of the west row.
proc bus_pads {name first last} {
  set pads {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend pads u_pad_${name}_$bit
  }
  return $pads
}

proc supply_pads {side index} {
  return [list u_pad_vdd_${side}_$index u_pad_vss_${side}_$index \
    u_pad_iovdd_${side}_$index u_pad_iovss_${side}_$index]
}

set east_pads [concat \
  [supply_pads east 0] [supply_pads east 1] \
  u_pad_swath_sync u_pad_line_sync \
  [bus_pads span_data 0 7] u_pad_span_clk u_pad_span_valid [bus_pads span_data 8 15]]
set west_pads [concat \
  [bus_pads fig_data 0 7] u_pad_fig_valid u_pad_fig_clk u_pad_fig_ready [bus_pads fig_data 8 15] \
  [supply_pads west 0] [supply_pads west 1]]
set north_pads [concat \
  [supply_pads north 0] \
  u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso \
  u_pad_scan_en u_pad_test_mode u_pad_irq u_pad_bist_done u_pad_bist_fail \
  [supply_pads north 1]]
set south_east_pads [concat [supply_pads south 0] [supply_pads south 1]]

# Fix the die and the core
# The outline was frozen with the RTL: the east row of 28 pad places sets
# the height, and the core width gave 52% utilization of the frozen netlist
# with its scan flops (Floorplan, in the plan). The numbers stand here, so
# that a later netlist moves neither the pad ring nor the macros. Bond pads
# lie outside the pad cells, between them and the seal ring.
set pad_pitch 90.0
set pad_width 80.0
set pad_height 180.0
set corner_size 180.0
set seal_ring_margin 70.0
set bond_pad_size 70.0
set pad_ring_offset [expr {$seal_ring_margin + $bond_pad_size}]
set die_width 2542.0
set die_height 3160.0
set core_x 380.16
set core_y 381.78
set core_width 1781.76
set core_height 2396.52
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]

foreach library [$db getLibs] {
  if {[set site [$library findSite CoreSite]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set track_x 0.48
set track_y 0.42

# Check that the netlist fits
# Placement, the tree and repair add 15 to 20% to the cell area, and the
# routed layout was checked from a start of 52%, so a netlist that starts
# above 54% no longer fits the frozen core.
set most_utilization 54.0
set utilization [expr {100.0 * ($scan_cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_x $core_y]
puts [format "Floorplan: utilization %.1f%% with scan flops, %.1f%% as synthesized" \
  $utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$utilization > $most_utilization} {
  error [format "the netlist needs %.1f%% of the frozen core, more than %.0f%%: it no longer fits" \
    $utilization $most_utilization]
}
if {[llength $east_pads] * $pad_pitch + 2 * ($pad_ring_offset + $corner_size) > $die_height} {
  error "the east pad row no longer fits the frozen die"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]

# Make the tracks
# The kit's own tracks miss the cells' pin grid, so every signal layer gets
# 0.48 um across (the site width) and 0.42 um upward.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Connect the supplies
# Pads join the core and I/O rings by abutment, SRAMs bring VDD!, VDDARRAY!
# and VSS! on Metal4.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the pads
make_fake_io_site -name rss_pad_site -width 1 -height $pad_height
make_fake_io_site -name rss_corner_site -width $corner_size -height $corner_size
make_io_sites -horizontal_site rss_pad_site -vertical_site rss_pad_site \
  -corner_site rss_corner_site -offset $pad_ring_offset

# Each pad of the east, west and south rows takes a 90 um place, so a 10 um
# I/O filler stands between any two pads. Some of the kit's supply pads break
# its rules where they abut another pad.
set row_start [expr {$pad_ring_offset + $corner_size}]
set slot_offset [expr {($pad_pitch - $pad_width) / 2.0}]
foreach {row pads} [list IO_EAST $east_pads IO_WEST $west_pads] {
  set slot 0
  foreach pad $pads {
    if {$pad ne ""} {
      place_pad -row $row -location [expr {$row_start + $slot * $pad_pitch + $slot_offset}] $pad
    }
    incr slot
  }
}

# Spread the north row evenly, its supply pairs at both ends.
set north_length [expr {$die_width - 2 * $row_start}]
set north_pitch [expr {floor($north_length / [llength $north_pads])}]
set slot 0
foreach pad $north_pads {
  set location [expr {$row_start + $slot * $north_pitch + ($north_pitch - $pad_width) / 2.0}]
  place_pad -row IO_NORTH -location [expr {floor($location)}] $pad
  incr slot
}

# Put the clock pad under the middle of the core, the supplies at the east end.
set south_east_start [expr {$die_width - $row_start - [llength $south_east_pads] * $pad_pitch}]
set slot 0
foreach pad $south_east_pads {
  place_pad -row IO_SOUTH -location [expr {$south_east_start + $slot * $pad_pitch + $slot_offset}] $pad
  incr slot
}
set core_middle [expr {floor(($core_x + $core_right) / 2.0)}]
place_pad -row IO_SOUTH -location [expr {$core_middle - $pad_pitch + $slot_offset}] u_pad_rst_n
place_pad -row IO_SOUTH -location [expr {$core_middle + $slot_offset}] u_pad_core_clk

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list $slot_offset [expr {-$bond_pad_size}]] u_pad_*
remove_io_rows

# Find the macros
# Flat names keep the hierarchy as an escaped slash (u_core\/u_edge_store).
proc macro_instance {unit bank} {
  set pattern [format {u_%s[\\/.]+u_bank_%s[\\/.]+u_macro$} $unit $bank]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro for bank $bank of $unit"
}

# Turn a macro so that the edge with its signal pins faces north or south.
proc facing_orientation {master side} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
  }
  set pins_low [expr {$sum / $count < [$master getHeight] / 2.0}]
  if {$pins_low == ($side eq "south")} {
    return R0
  }
  return MX
}

proc place_sram {inst x y side} {
  set orientation [facing_orientation [$inst getMaster] $side]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %s %s at (%.2f, %.2f), pins %s" [$inst getName] $orientation $x $y $side]
}

set wide_sram [[macro_instance edge_store 0] getMaster]
set narrow_sram [[macro_instance bucket_heads 0] getMaster]
set wide_width [microns [$wide_sram getWidth]]
set narrow_width [microns [$narrow_sram getWidth]]
set sram_height [microns [$wide_sram getHeight]]

# Stack the macro rows
# Heights are counted from the core's south edge. Row 4 sits back to back
# with row 5, on the first row boundary that leaves the kit's 1.8 um of
# p-well between the two macros' n-wells.
set well_gap 1.8
set south_channel 330.0
set channel_3 300.0
set channel_2 100.0
set channel_1 450.0
set row_y(5) [snap_up [expr {$core_y + $south_channel}] $row_height]
set row_y(4) [snap_up [expr {$row_y(5) + $sram_height + $well_gap}] $row_height]
set row_y(3) [snap_up [expr {$row_y(4) + $sram_height + $channel_3}] $row_height]
set row_y(2) [snap_up [expr {$row_y(3) + $sram_height + $channel_2}] $row_height]
set row_y(1) [snap_up [expr {$row_y(2) + $sram_height + $channel_1}] $row_height]
set north_strip [expr {$core_top - $row_y(1) - $sram_height}]
puts [format "Floorplan: north strip %.2f um above row 1" $north_strip]
if {$north_strip < 100.0} {
  error "the core is too short for the macro rows"
}

# Share the spare width out evenly over the three gaps of a wide row.
set west_gap 50.0
set middle_gap 40.0
set east_gap 80.0
set spare [expr {$core_width - 2 * $wide_width - $west_gap - $middle_gap - $east_gap}]
if {$spare < 0} {
  error [format "the core is %.2f um too narrow for two 512x64 macros in a row" [expr {-$spare}]]
}
set west_x [snap_up [expr {$core_x + $west_gap + $spare / 3.0}] $site_width]
set east_x [snap_up [expr {$west_x + $wide_width + $middle_gap + $spare / 3.0}] $site_width]

# Row 5 keeps the middle gap of row 4, so the stitch list lies under the
# west column and the bucket heads under the east one.
set bucket_gap 20.0
set bucket_x [snap_up [expr {$east_x + $narrow_width + $bucket_gap}] $site_width]
if {$bucket_x + $narrow_width > $core_right - 20.0} {
  error "row 5 does not fit the core"
}

place_sram [macro_instance active_list 0] $west_x $row_y(1) south
place_sram [macro_instance active_list 1] $east_x $row_y(1) south
place_sram [macro_instance active_list 2] $west_x $row_y(2) north
place_sram [macro_instance active_list 3] $east_x $row_y(2) north
place_sram [macro_instance edge_store 0] $west_x $row_y(3) south
place_sram [macro_instance edge_store 1] $east_x $row_y(3) south
place_sram [macro_instance edge_store 2] $west_x $row_y(4) north
place_sram [macro_instance edge_store 3] $east_x $row_y(4) north
place_sram [macro_instance stitch_list 0] $west_x $row_y(5) south
place_sram [macro_instance bucket_heads 0] $east_x $row_y(5) south
place_sram [macro_instance bucket_heads 1] $bucket_x $row_y(5) south

# Cut the rows
set macro_halo 10.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the monitor corner free
# The southeast corner of the core is left to the process and temperature
# monitor: no cells and no wires on Metal1 to Metal5.
set keepout_size 300.0
set keepout [list [expr {$core_right - $keepout_size}] $core_y $core_right [expr {$core_y + $keepout_size}]]
create_blockage -region $keepout
set dbu [$block getDbUnitsPerMicron]
set keepout_dbu {}
foreach value $keepout {
  lappend keepout_dbu [expr {round($value * $dbu)}]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# Close the strips beside the corner
# Between the keep-out and the power ring lie 10 um strips to the south and
# east, which lead nowhere. The router once ran a net through the south strip,
# against the end of a Metal1 rail, so both are closed to routing.
set strip_width 10.0
set south_strip [list [lindex $keepout 0] [expr {$core_y - $strip_width}] [expr {$core_right + $strip_width}] $core_y]
set east_strip [list $core_right $core_y [expr {$core_right + $strip_width}] [lindex $keepout 3]]
foreach strip [list $south_strip $east_strip] {
  set strip_dbu [lmap value $strip {expr {round($value * $dbu)}}]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip_dbu
  }
}

# Cut the rows back to the corner's west edge, so that no Metal1 rail is
# drawn inside it.
lassign $keepout_dbu keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2 || [$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_x1 - [$box xMin]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site [$box xMin] [$box yMin] $orientation HORIZONTAL $sites $spacing
  }
}

# Keep logic out of the gaps
# The gaps beside and between the strips carry the vertical routes between
# channels, so soft blockages keep the global placer out of them.
proc gap_blockage {x1 x2 y1 y2} {
  if {$x2 - $x1 > 1.0} {
    create_blockage -soft -region [list $x1 $y1 $x2 $y2]
  }
}

foreach row {1 2 3} {
  set y1 [expr {$row_y($row) - $macro_halo}]
  set y2 [expr {$row_y($row) + $sram_height + $macro_halo}]
  gap_blockage $core_x [expr {$west_x - $macro_halo}] $y1 $y2
  gap_blockage [expr {$west_x + $wide_width + $macro_halo}] [expr {$east_x - $macro_halo}] $y1 $y2
  gap_blockage [expr {$east_x + $wide_width + $macro_halo}] $core_right $y1 $y2
}
set y1 [expr {$row_y(5) - $macro_halo}]
set y2 [expr {$row_y(4) + $sram_height + $macro_halo}]
gap_blockage $core_x [expr {$west_x - $macro_halo}] $y1 $y2
gap_blockage [expr {$west_x + $wide_width + $macro_halo}] [expr {$east_x - $macro_halo}] $y1 $y2
gap_blockage [expr {$east_x + $narrow_width + $macro_halo}] [expr {$bucket_x - $macro_halo}] $y1 $y2
gap_blockage [expr {$bucket_x + $narrow_width + $macro_halo}] $core_right $y1 $y2

# Build the power grid
# The ring and the mesh are on TopMetal1 (vertical) and TopMetal2
# (horizontal), and the ring takes the core supply pads. Metal1 rails reach
# the mesh through via stacks under each TopMetal1 strap.
global_connect
set ring_width 15.0
set ring_spacing 5.0
set ring_offset 10.0
set mesh_width 6.0
set mesh_spacing 4.0
set mesh_pitch 90.0
# TopMetal2 lines over 5 um wide keep 5 um apart on runs over 50 um.
set top_mesh_spacing 5.0
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Centre one TopMetal1 pair on the middle gap of the macro rows, whose rails
# the ring does not reach.
set pair_width [expr {2 * $mesh_width + $mesh_spacing}]
set middle_gap_centre [expr {($west_x + $wide_width + $east_x) / 2.0}]
set mesh_offset [expr {fmod($middle_gap_centre - $pair_width / 2.0 - $core_x, $mesh_pitch)}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $mesh_width -spacing $top_mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 3.0}] -extend_to_core_ring

# Run Metal5 straps along the middle of the cell rows, clear of the rail
# stacks of the other net, at an even number of rows apart.
set channel_strap_width 2.0
set channel_strap_pitch [expr {32 * $row_height}]
add_pdn_stripe -grid core_grid -layer Metal5 -width $channel_strap_width \
  -pitch $channel_strap_pitch -offset [expr {7.5 * $row_height}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen

# Limit the routing layers
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

write_db $floorplan_database
write_def [file rootname $floorplan_database].def
