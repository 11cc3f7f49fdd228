# Finishing of rss_chip

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set routed_database [environment_value RSS_IN build/flow/5_route.odb]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set final_database [environment_value RSS_OUT build/flow/6_final.odb]
set_thread_count [environment_value RSS_THREADS 8]
set report_stem [file rootname $final_database]

# Read every mode at both corners
define_corners slow fast
foreach liberty $slow_liberty {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty {
  read_liberty -corner fast $liberty
}
read_db $routed_database
set ::clock_tree_built 1
foreach mode {func shift bist} {
  read_sdc -mode $mode [regsub {func\.sdc$} $constraints $mode.sdc]
  define_scene ${mode}_slow -mode $mode -liberty $slow_liberty
  define_scene ${mode}_fast -mode $mode -liberty $fast_liberty
}
set_corner_wire_rc

# Fill the rows
# Plain filler cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Put the ports on Metal5
# Each signal port lies on its bond pad, which carries the pad net on every
# metal from Metal2 to TopMetal2. No signal may stand above Metal5, ports
# included, so each pin takes the same square on Metal5. Supply ports stay
# on TopMetal2, where the supply may go.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$metal5 getRoutingLevel]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $boxes] == 0} {
      continue
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus $status
    incr moved
  }
}
puts "Finish: $moved port pins moved to Metal5"

# Write the final layout
# The database and DEF are written ahead of extraction, which would drop the
# router's patches.
write_db $final_database
write_def $report_stem.def
write_verilog $report_stem.v
puts "Finish: wrote $final_database, $report_stem.def and $report_stem.v"

# Time the extracted layout
extract_corner_parasitics $report_stem

proc report_scenes {stage} {
  foreach mode {func shift bist} {
    foreach corner {slow fast} {
      set line "$stage: ${mode}_$corner"
      foreach delay {max min} word {setup hold} {
        set worst 1e9
        foreach end [find_timing_paths -scenes ${mode}_$corner -path_delay $delay -group_path_count 1] {
          set worst [expr {min($worst, [get_property $end slack])}]
        }
        append line [format " %s %.3f ns" $word $worst]
      }
      puts $line
    }
  }
}

report_scenes Finish
report_tns -digits 3
report_tns -min -digits 3
report_design_area
report_clock_latency -scenes func_slow
report_clock_latency -scenes func_fast
report_checks -path_delay max -scenes {func_slow shift_slow bist_slow} -group_path_count 20 -sort_by_slack -format end > $report_stem.timing.rpt
report_checks -path_delay min -scenes {func_fast shift_fast bist_fast func_slow} -group_path_count 20 -sort_by_slack -format end >> $report_stem.timing.rpt
report_checks -path_delay max -scenes func_slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report_stem.timing.rpt
report_checks -path_delay min -scenes func_fast -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report_stem.timing.rpt
puts "Finish: timing in $report_stem.timing.rpt"
