# Parasitics at one corner

source [file join [file dirname [info script]] .. flow setup.tcl]

set layout [environment_value RSS_IN build/flow/6_finish.def]
set corner [environment_value RSS_CORNER slow_1p08V_125C]
set rules [environment_value RSS_RULES $platform_dir/rcx_patterns.rules]
set output [environment_value RSS_OUT build/handoff/rss_chip_$corner.spef]

# Scale the capacitance by corner
# The rules file holds one nominal model, so the slow and fast corners take
# every capacitance 12% up and down, as sign-off does for maximum and minimum
# RC. The scale goes into the C_UNIT header and leaves the values as extracted.
set capacitance_scale [dict create slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88]
if {![dict exists $capacitance_scale $corner]} {
  error "no capacitance scale for corner $corner"
}
set scale [dict get $capacitance_scale $corner]

# Read the layout
read_lef $technology_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout
puts "Parasitics: $corner: read $layout"

# Log the cut resistances that the technology LEF gives
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "Parasitics: cut %s %.2f ohm" [$layer getName] [$layer getResistance]]
  }
}

# Extract
extract_parasitics -ext_model_file $rules
write_spef $output.raw

# Write the corner's capacitance unit
set stream [open $output.raw]
set text [read $stream]
close $stream
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
  error "$output.raw has no C_UNIT line of 1 PF"
}
set stream [open $output w]
fconfigure $stream -translation lf
puts -nonewline $stream $text
close $stream
file delete $output.raw
puts "Parasitics: $corner: wrote $output with C_UNIT $scale PF and the rules of $rules"
