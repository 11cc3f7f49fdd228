# Routing of rss_chip

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/clock_leaves.tcl

set tree_database [environment_value RSS_IN build/flow/4_cts.odb]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set routed_database [environment_value RSS_OUT build/flow/5_route.odb]
set_thread_count [environment_value RSS_THREADS 8]
set report_stem [file rootname $routed_database]

# Read every mode at both corners
define_corners slow fast
foreach liberty $slow_liberty {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty {
  read_liberty -corner fast $liberty
}
read_db $tree_database
set ::clock_tree_built 1
foreach mode {func shift bist} {
  read_sdc -mode $mode [regsub {func\.sdc$} $constraints $mode.sdc]
  define_scene ${mode}_slow -mode $mode -liberty $slow_liberty
  define_scene ${mode}_fast -mode $mode -liberty $fast_liberty
}

# Layout repair exceptions
# Scan data pins, dead in the functional and BIST modes, are kept from
# setup repair; see the file.
foreach mode {func bist} {
  read_sdc -mode $mode [file join [file dirname $constraints] rss_chip_flow.sdc]
}
set_corner_wire_rc
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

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

# Route globally
set_global_routing_capacity

# Stop on overflow
# The router reports edges above their cut capacity that still have free
# tracks; only edges without free tracks stop the run, since detailed
# routing of such a design takes hours and cannot end clean.
utl::teeStringBegin
set failed [catch {global_route -congestion_report_file $report_stem.congestion.rpt -verbose} message]
set said [utl::teeStringEnd]
if {$failed} {
  puts "Route: global routing stopped ($message); see $report_stem.congestion.rpt"
  exit 1
}
set over_adjusted 0
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $said -> over_adjusted
if {$over_adjusted > 0 && ![regexp {GRT-9010\] .* all have free tracks} $said]} {
  puts "Route: global routing overflows, $over_adjusted tracks over capacity; see $report_stem.congestion.rpt"
  exit 1
}
puts "Route: global routing fits, $over_adjusted tracks over the cut capacity with free tracks left"

# Repair timing on the global routes
set_global_route_rc
estimate_parasitics -global_routing
report_scenes "Route global"
# Detailed routes come out longer than the global ones, so load keeps close
# to half its limit in hand. Slew keeps half, as in placement, so that no
# weak driver is left on a long wire.
global_route -start_incremental
repair_design -slew_margin 50 -cap_margin 45
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "Route repaired"

# Stop after global routing when asked
# With RSS_GLOBAL_ONLY set, the repaired global routes are written and the
# stage stops, so that a change can be judged before detailed routing.
if {[environment_value RSS_GLOBAL_ONLY 0]} {
  write_db $routed_database
  write_guides $report_stem.guide
  report_checks -path_delay max -scenes {func_slow shift_slow bist_slow} -group_path_count 400 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_stem.paths.rpt
  report_checks -path_delay min -scenes {func_fast shift_fast bist_fast} -group_path_count 100 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 >> $report_stem.paths.rpt
  foreach mode {func shift bist} {
    write_slack_table $report_stem.${mode}_slow.tsv ${mode}_slow max
    write_slack_table $report_stem.${mode}_fast.tsv ${mode}_fast min
  }
  puts "Route: wrote the global routes to $routed_database and stopped"
  exit 0
}

# Repair antennas
# Diodes go in on the global routes, so the detailed router starts from nets
# that keep inside the ratios.
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement

# Route in detail
detailed_route -output_drc $report_stem.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

extract_corner_parasitics $report_stem
report_scenes "Route extracted"

# Balance the leaves of core_clk on the extraction
# The tree stage balances the leaves on the placement estimate, which on
# this floorplan misjudges single leaves by up to 0.18 ns: trunks that run
# round the SRAM rows and through the group buffer come out longer once
# routed. Each leaf that starts more than a window ahead of the latest
# register gets one more buffer ahead of its driver, as in the tree stage,
# and the changed nets are routed again. Rerouting moves the other leaves
# a little, so later rounds take what the first left. A leaf whose own
# registers spread wide can't take a buffer without passing the latest
# register, so from the second round a leaf may end up to an allowance past
# it: the span then still closes within the bound. The window and the
# allowance hold the 5% derate of the late clock path. The status registers
# and the span divider are clocked ahead on purpose and are left out.
set leaf_window 0.25
set leaf_allowance 0.035
set leaf_rounds 3

# Step of a delay buffer by the leaf's driver
# A leaf is delayed only if its latest register then stays under the
# ceiling. Routed and extracted, the drive-1 buffer adds 0.09 to 0.33 ns,
# the more the larger the driver's input: up to 0.24 ns ahead of an inv_8
# and 0.33 ns ahead of an inv_16. At one step of 0.1 ns for all, the first
# round's leaves passed the latest register by up to 69 ps, and the next
# round then delayed some 750 more to follow it.
set leaf_steps [dict create sg13g2_inv_16 0.35 sg13g2_inv_8 0.25 sg13g2_buf_16 0.22 sg13g2_inv_4 0.2 sg13g2_buf_8 0.2]
set leaf_step_default 0.16

proc leaf_step {name} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  if {[dict exists $::leaf_steps $master]} {
    return [dict get $::leaf_steps $master]
  }
  return $::leaf_step_default
}
set core_root [[[[ord::get_db_block] findInst u_pad_core_clk] findITerm p2c] getNet]
set groups [leaf_groups $core_root {}]
foreach name {irq_status_clock_buffer bist_done_status_clock_buffer bist_fail_status_clock_buffer span_divider_clock_buffer} {
  if {![dict exists $groups $name]} {
    error "no registers behind $name"
  }
  dict unset groups $name
}

# Repair on the extracted wires
# A few long nets still come out over the load limit once extracted, so
# the drivers of those are sized or buffered, and their nets routed again.
# Setup is repaired first, aiming 0.25 ns past the period, while the
# timer still reads the extraction: detailed routes cost the group buffer
# to merge paths up to 0.5 ns against the global ones, and repair_design
# times every net by its global route again. Hold is repaired again to
# 80 ps, because the detailed routes and the fast corner's 0.88
# capacitance scale take up to 50 ps from the margin that the global
# routes showed. That repair comes once, after the last round: each round
# moves leaves that earlier rounds had left, so buffers put in for one
# round's clocks outlived it, and rounds that each repaired hold took
# 2,421 buffers on one layout. It also keeps each round's rerouting to the
# leaf nets and the setup repairs.
for {set round 1} {$round <= $leaf_rounds} {incr round} {
  measure_arrivals $report_stem $groups
  lassign [register_span $groups] earliest latest
  global_route -start_incremental
  set ceiling [expr {$round == 1 ? $latest : $latest + $leaf_allowance}]
  set classes [dict create]
  dict for {name iterms} $groups {
    dict set classes [leaf_step $name] $name $iterms
  }
  set delayed 0
  set class 0
  dict for {step members} $classes {
    incr delayed [delay_early_leaves $members [expr {$latest - $leaf_window}] $ceiling sg13g2_buf_1 \
      routed_leaf_delay_${round}_$class routed_leaf_delay_net_${round}_$class $step]
    incr class
  }
  puts [format "Route: leaf round %d, core_clk registers %.3f to %.3f ns, %d leaves delayed" $round $earliest $latest $delayed]
  if {$round > 1 && $delayed == 0} {
    global_route -end_incremental
    break
  }
  set_dont_touch [get_cells -quiet routed_leaf_delay_*]
  if {$round == 1} {
    repair_timing -setup -setup_margin 0.25
    repair_design -slew_margin 10 -cap_margin 15
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_stem.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  extract_corner_parasitics $report_stem
  report_scenes "Route round $round"
}

# Repair hold on the balanced leaves
global_route -start_incremental
repair_timing -hold -hold_margin 0.08
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_stem.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
extract_corner_parasitics $report_stem
report_scenes "Route final"
measure_arrivals $report_stem $groups
lassign [register_span $groups] earliest latest
unset ::measured_arrivals
puts [format "Route: core_clk registers %.3f to %.3f ns on the final extraction" $earliest $latest]
set report [open $report_stem.drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $report_stem.antenna.rpt]
puts "Route: $violations router violations, $antennas antenna violations"

write_db $routed_database
write_def $report_stem.def
puts "Route: wrote $routed_database"
if {$violations > 0} {
  puts "Route: detailed routing left $violations violations; see $report_stem.drc.rpt"
  exit 1
}
