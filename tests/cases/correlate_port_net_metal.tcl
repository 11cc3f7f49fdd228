# Port net check on a hand-written extraction

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set spef [environment_value RSS_SPEF tests/cases/correlate_port_net_metal.spef]
set stream [open $spef]
set text [read $stream]
close $stream
puts "Case: checking the port nets of $spef"
check_port_nets $spef $text
