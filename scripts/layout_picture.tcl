# Layout picture
# Reads RSS_IN (a DEF) and writes RSS_OUT (a PNG about 800 pixels wide).
# Runs in OpenROAD with QT_QPA_PLATFORM=offscreen.

source [file join [file dirname [info script]] .. flow setup.tcl]

set layout [environment_value RSS_IN build/flow/3_place.def]
set picture [environment_value RSS_OUT build/flow/3_place.png]

read_lef $technology_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout

# Hide the supply nets, which would cover the cells.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "Picture: $picture"
