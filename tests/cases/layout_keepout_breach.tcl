# Breached monitor corner

read_db $::env(RSS_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the corner
set size [expr {300 * $dbu}]
set x1 [expr {[$core xMax] - $size}]
set y1 [$core yMin]
set middle_x [expr {$x1 + $size / 2}]
set middle_y [expr {$y1 + $size / 2}]

# Move the first buffer into it
# The layout check must then fail on the cell, and on the Metal5 wire, the
# via and the TopMetal1 wire that its output net gains below.
set moved NULL
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
    set moved $inst
    break
  }
}
if {$moved eq "NULL"} {
  error "no buffer to move"
}
$moved setLocation $middle_x $middle_y
puts "Case: moved [$moved getName] into the keep-out"

# Route its output net up through the corner
set net [[$moved findITerm X] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  error "[$net getName] has no wire"
}
set up NULL
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"} {
    set up $via
    break
  }
}
if {$up eq "NULL"} {
  error "no via from Metal5 to TopMetal1"
}
set step [expr {10 * $dbu}]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer Metal5] ROUTED
$encoder addPoint $middle_x $middle_y
$encoder addPoint [expr {$middle_x + $step}] $middle_y
$encoder addTechVia $up
$encoder addPoint [expr {$middle_x + $step}] [expr {$middle_y + $step}]
$encoder end
puts "Case: [$net getName] runs on Metal5, [$up getName] and TopMetal1 in the keep-out"

# Use one spare and remove another
# The spare check must then fail on the used buffer's input and on the
# cluster that lost its inverter.
set spare_buffer [lindex [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_*_buf4_0 [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set spare_inverter [lindex [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_*_inv_1 [$inst getName]] ? [$inst getName] : [continue]}
}]] end]
if {$spare_buffer eq "" || $spare_inverter eq ""} {
  error "no spare buffer or inverter"
}
foreach name [list $spare_buffer $spare_inverter] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
set input [[$block findInst $spare_buffer] findITerm A]
$input disconnect
$input connect $net
odb::dbInst_destroy [$block findInst $spare_inverter]
puts "Case: $spare_buffer takes [$net getName], $spare_inverter removed"

# Write the case and the corner for the GDS case
write_db $::env(RSS_OUT)
set output [open $::env(RSS_CORNER) w]
puts $output [format "keepout %.3f %.3f %.3f %.3f" \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {($y1 + $size) / double($dbu)}]]
close $output
puts "Case: wrote $::env(RSS_OUT) and $::env(RSS_CORNER)"
