# Timing model of one mode at one corner

source flow/setup.tcl
source scripts/view_corners.tcl

set database [environment_value RSS_IN build/flow/6_finish.odb]
set corner [environment_value RSS_CORNER slow_1p08V_125C]
set mode [environment_value RSS_MODE func]
set constraints [environment_value RSS_SDC build/handoff/work/rss_chip_${mode}_model.sdc]
set parasitics [environment_value RSS_SPEF build/handoff/rss_chip_$corner.spef]
set output [environment_value RSS_OUT build/handoff/rss_chip_${mode}_$corner.lib]
set bounds_output [environment_value RSS_BOUNDS build/handoff/work/${mode}_$corner.bounds.tsv]
set board [environment_value RSS_BOARD_SDC constraints/rss_chip_board.sdc]

# Read this corner's libraries alone
# With several corners in one session, a generated clock's latency mixes them,
# and the fast model would get the slow clock-to-output and hide hold misses.
read_corner_liberty $corner
read_db $database
puts "Views: $mode $corner: read $database"

# Read back the corner's parasitics
read_spef $parasitics
report_parasitic_annotation
puts "Views: $mode $corner: read $parasitics"

# Time the layout in this mode
set ::clock_tree_built 1
read_sdc $constraints
puts [format "Views: %s %s: worst setup %.3f ns, worst hold %.3f ns" $mode $corner \
  [worst_slack -max] [worst_slack -min]]

# Write the model
write_timing_model -library_name rss_chip_${mode}_$corner -cell_name rss_chip $output
puts "Views: $mode $corner: wrote $output"

# Write the bounds that ignore the capture clock's latency
# The model writer folds that latency into the check arc, so the comparison
# needs each port's worst slack both ways: as bounded, and with the latency
# that the arc carries, from the clock pin to the register. The board's drive
# goes back in first, because the arcs are looked up at its slew: a falling
# core_clk edge reaches its registers 40 ps later under it than under an
# ideal edge at the slow corner. The drive's own delay stays out, as it does
# from the model's arcs.
read_sdc $board
puts "Views: $mode $corner: read $board for the bounds"
set bounds {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$end is_path_delay] || [$end target_clk] eq "NULL" || [$end target_clk_delay] != 0} {
      continue
    }
    set clock_path [$end target_clk_path]
    if {$clock_path eq "NULL"} {
      continue
    }
    set latency [expr {([$clock_path arrival] - [[$clock_path start_path] arrival]) * 1e9}]
    if {$latency <= 1e-6} {
      continue
    }
    set slack [get_property $end slack]
    set key [list $name max [get_full_name [$end target_clk]]]
    if {[dict exists $bounds $key]} {
      lassign [dict get $bounds $key] bounded with_latency
      set slack_bounded [expr {min($bounded, $slack)}]
      set slack_with_latency [expr {min($with_latency, $slack + $latency)}]
    } else {
      set slack_bounded $slack
      set slack_with_latency [expr {$slack + $latency}]
    }
    dict set bounds $key [list $slack_bounded $slack_with_latency]
  }
}
set stream [open $bounds_output w]
dict for {key slacks} $bounds {
  puts $stream [join [concat bound $key [lmap value $slacks {format %.6f $value}]] \t]
}
puts $stream "end\t[dict size $bounds]"
close $stream
puts "Views: $mode $corner: wrote [dict size $bounds] bounds that ignore clock latency to $bounds_output"
