# Abstract and netlist views

source flow/setup.tcl

set database [environment_value RSS_IN build/flow/6_finish.odb]
set stem [environment_value RSS_OUT build/handoff/rss_chip]

read_db $database
puts "Abstract: read $database"

# Collect the physical-only masters
# Fillers, decaps, pad spacers, corners, bond pads and antenna diodes have no
# function, so the netlist leaves them out. The parasitics still name the bond
# pads and diodes, and a timer warns about those nodes and keeps each net's
# capacitance.
set physical_classes {COVER COVER_BUMP RING PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach class $physical_classes {
      if {[string match $class [$master getType]]} {
        lappend physical_masters [$master getName]
        break
      }
    }
  }
}

# Count what is left out
set left_out 0
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} {
    incr left_out
  } else {
    incr kept
  }
}
puts "Abstract: $kept instances in the netlist, $left_out physical-only instances left out"

# Write the views
write_verilog -remove_cells $physical_masters $stem.v
puts "Abstract: wrote $stem.v"
write_abstract_lef $stem.lef
puts "Abstract: wrote $stem.lef"
