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

# Write the case and the corner for the GDS case
write_db $::env(RSS_OUT)
set output [open $::env(RSS_CORNER) w]
puts $output [format "keepout %.3f %.3f %.3f %.3f" \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {($y1 + $size) / double($dbu)}]]
close $output
puts "Case: wrote $::env(RSS_OUT) and $::env(RSS_CORNER)"
