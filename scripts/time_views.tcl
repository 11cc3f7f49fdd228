# Timing model in a top

source flow/setup.tcl

set corner [environment_value RSS_CORNER slow_1p08V_125C]
set mode [environment_value RSS_MODE func]
set model [environment_value RSS_LIBERTY build/handoff/rss_chip_${mode}_$corner.lib]
set constraints [environment_value RSS_SDC constraints/rss_chip_$mode.sdc]
set netlist [environment_value RSS_TOP build/handoff/compare/rss_chip_top.v]
set output [environment_value RSS_OUT build/handoff/compare/${mode}_$corner.tsv]

# Read the board's driving cell and the model
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $model

# Collect the model's pins, with buses by name
set singles {}
set bus_directions {}
set bus_bits {}
foreach pin [get_lib_pins */rss_chip/*] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} {
    error "model pin $name is $direction"
  }
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    dict set bus_directions $bus $direction
    dict lappend bus_bits $bus $bit
  } else {
    dict set singles $name $direction
  }
}

# Write a top that holds one rss_chip
set ports {}
set declarations {}
set connections {}
dict for {name direction} $singles {
  lappend ports $name
  lappend declarations "  $direction $name;"
  lappend connections "    .${name}(${name})"
}
dict for {name direction} $bus_directions {
  set bits [dict get $bus_bits $name]
  set msb [tcl::mathfunc::max {*}$bits]
  set lsb [tcl::mathfunc::min {*}$bits]
  if {[llength $bits] != $msb - $lsb + 1} {
    error "bus $name has gaps: $bits"
  }
  lappend ports $name
  lappend declarations "  $direction \[$msb:$lsb\] $name;"
  lappend connections "    .${name}(${name})"
}
file mkdir [file dirname $netlist]
set stream [open $netlist w]
puts $stream "module rss_chip_top ([join $ports {, }]);"
puts $stream [join $declarations \n]
puts $stream "  rss_chip u_chip ("
puts $stream [join $connections ",\n"]
puts $stream "  );"
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design rss_chip_top
puts "Top: $mode $corner: [llength [get_ports *]] ports on rss_chip from $model"

# Apply the chip's constraints at the top
# Commands that name pins inside the chip have nothing to act on here. The
# model's own arcs stand for what they describe.
proc apply_constraints {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set command ""
  foreach line $lines {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    if {[regexp {^source\s+(\S+)$} $text -> inner]} {
      apply_constraints $inner
    } elseif {[string match *get_pins* $text]} {
      puts "Top: left out: [string trimright [lindex [split $text \n] 0] { \\}]"
    } else {
      uplevel #0 $text
    }
  }
  if {[string trim $command] ne ""} {
    error "$file ends inside a command"
  }
}
set ::clock_tree_built 1
apply_constraints $constraints

# Launch the span outputs on every second core_clk edge
# The model relates span_data and span_valid to core_clk, while the chip
# launches them on span_clk_int, core_clk divided by two. Without these
# lines the top checks them from a core_clk edge that launches nothing.
# In scan shift span_clk is no clock, and the outputs follow core_clk.
if {[llength [get_clocks -quiet span_clk]]} {
  set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks span_clk]
  set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks span_clk]
  puts "Top: $mode $corner: span outputs launched on every second core_clk edge"
}
puts [format "Top: %s %s: worst setup %.3f ns, worst hold %.3f ns" $mode $corner \
  [worst_slack -max] [worst_slack -min]]

# Write the worst slack of each port, side and clock
# A port's checks against several clocks all end on the same model pin, so
# each endpoint may give many paths.
set worst {}
foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    foreach path [find_timing_paths $through $port -path_delay $side \
                    -group_path_count 1000 -endpoint_path_count 1000] {
      set clock [get_property $path endpoint_clock]
      set key [list $name $side [expr {$clock eq "" ? "none" : [get_name $clock]}]]
      set slack [get_property $path slack]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
}
set stream [open $output w]
dict for {key slack} $worst {
  puts $stream [join [concat slack $key [format %.6f $slack]] \t]
}
puts $stream "end\t[dict size $worst]"
close $stream
puts "Top: $mode $corner: wrote [dict size $worst] port slacks to $output"
