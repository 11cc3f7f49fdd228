# Clock tree of rss_chip

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/clock_leaves.tcl

set placed_database [environment_value RSS_IN build/flow/3_place.odb]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set tree_database [environment_value RSS_OUT build/flow/4_cts.odb]
set_thread_count [environment_value RSS_THREADS 8]
set report_stem [file rootname $tree_database]

# Read both corners
define_corners slow fast
foreach liberty $slow_liberty {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty {
  read_liberty -corner fast $liberty
}
read_db $placed_database
read_sdc $constraints
set_corner_wire_rc
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc instance {name} {
  set inst [[ord::get_db_block] findInst [string map {/ \\/} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc microns_between {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Move the clock dividers and muxes
# Each test clock mux goes to the middle of its registers. The span divider
# sits beside its mux, at the east end of channel 1.
proc median_location {net} {
  set xs {}
  set ys {}
  foreach iterm [loads $net] {
    lassign [location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

set clock_muxes {}
foreach name {fig spi span} {
  set mux [instance u_core/u_clock_reset/u_${name}_clock_mux/u_cell]
  $mux setLocation {*}[median_location [[$mux findITerm X] getNet]]
  lappend clock_muxes $mux
}
set span_mux [lindex $clock_muxes 2]
set span_divider [[driver [[$span_mux findITerm A0] getNet]] getInst]
set toggle [[driver [[$span_divider findITerm D] getNet]] getInst]
$span_divider setLocation {*}[$span_mux getLocation]
$toggle setLocation {*}[$span_mux getLocation]

# Keep the divider output for its mux and toggle alone, and drive its other
# loads through a buffer, so that the span clock edge stays sharp.
set divider_loads {}
foreach iterm [loads [[$span_divider findITerm Q] getNet]] {
  if {[$iterm getInst] ne $span_mux && [$iterm getInst] ne $toggle} {
    lappend divider_loads [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
}
lassign [$span_mux getLocation] x y
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $divider_loads] \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name span_divider_loads -net_name span_divider_loads

# Pull the read capture registers to their macros
# Each read_data_q register further than 100 um from its A_DOUT pin goes
# next to the pin, outside the halo, and buffers that placement left between
# them are taken out. Those within reach stay, to keep the strip under the
# pins clear for routing.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round(10.0 * $dbu)}]
set capture_registers [dict create]
set capture_buffers {}
set capture_reach 100.0
set moved 0
foreach macro $macros {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set register NULL
    set inverters {}
    while {[llength [loads $net]] == 1} {
      set next [[lindex [loads $net] 0] getInst]
      if {[string match sg13g2_buf_* [[$next getMaster] getName]]} {
        lappend capture_buffers [string map {\\ {}} [$next getName]]
        set net [output_net $next]
        continue
      }
      # Follow inverter pairs from placement repair and move them with the register
      if {[string match sg13g2_inv_* [[$next getMaster] getName]]} {
        lappend inverters $next
        set net [output_net $next]
        continue
      }
      if {[string match *read_data_q* [$next getName]]} {
        set register $next
      }
      break
    }
    if {$register eq "NULL"} {
      error "no capture register on [$macro getName]/[[$iterm getMTerm] getName]"
    }
    dict lappend capture_registers $macro $register
    if {[microns_between [location $iterm] [location [$register findITerm D]]] < $capture_reach} {
      continue
    }
    lassign [location $iterm] pin_x pin_y
    if {[$macro getOrient] eq "R0"} {
      set y [expr {[$box yMin] - $halo - $row_height}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    foreach cell [concat $inverters [list $register]] {
      $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $y
    }
    incr moved
  }
}
if {[llength $capture_buffers] > 0} {
  remove_buffers {*}$capture_buffers
}
puts "Tree: $moved of [llength [concat {*}[dict values $capture_registers]]] capture registers moved to their macros,\
  [llength $capture_buffers] buffers taken out"

# Pull the status registers to their pads
# irq, bist_done and bist_fail have the whole period from the core_clk pin
# to the board, and their pads take most of it at 10 pF, so each register
# sits at the core edge under its pad.
set core [$block getCoreArea]
set status_registers {}
foreach port {irq bist_done bist_fail} {
  set pad [instance u_pad_$port]
  set net [[$pad findITerm c2p] getNet]
  set repeaters {}
  set source [[driver $net] getInst]
  while {[is_repeater $source]} {
    lappend repeaters $source
    set source [[driver [[$source findITerm A] getNet]] getInst]
  }
  lappend status_registers $source
  lassign [$pad getLocation] pad_x pad_y
  set x [expr {$pad_x + [[$pad getMaster] getWidth] / 2}]
  set y [expr {[$core yMax] - 2 * $row_height}]
  foreach cell [concat [list $source] $repeaters] {
    $cell setLocation $x $y
  }
}

detailed_placement

# Hold back the pins that start their own trees
# The SRAM clock pins, the span divider and the core_clk inputs of the test
# clock muxes are hung on the tree afterwards, each where its registers come
# out at the time they need.
set held {}
foreach macro $macros {
  foreach pin {A_CLK A_BIST_CLK} {
    lappend held [$macro findITerm $pin]
  }
}
lappend held [$span_divider findITerm CLK]
foreach register $status_registers {
  lappend held [$register findITerm CLK]
}
foreach mux $clock_muxes {
  lappend held [$mux findITerm A1]
}
foreach iterm $held {
  $iterm disconnect
}

# Keep the clock cells of the netlist
# Repair would otherwise size the test clock muxes and clock gates like
# plain logic.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[regexp {u_(\w*clock_gate|\w+_clock_mux)\\/u_cell$} [$inst getName]]} {
    lappend clock_cells [string map {\\ {}} [$inst getName]]
  }
}
set_dont_touch [get_cells $clock_cells]

# Build the trees
# IHP's fanout limit of 8 holds on clock nets too, so leaves drive 8 pins at
# most. The skew bound stops the builder from spending skew on data paths.
# Buffers 600 um apart keep the trunk from the south pad short.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 600 -max_skew 0.3 -no_gate_clones
report_cts -out_file $report_stem.cts.rpt

# Collect the core_clk tree
# Each net of the tree is kept with its polarity against the pad.
proc tree_of {root} {
  set nets [dict create $root 0]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      set output [output_net $inst]
      if {$output ne "NULL" && ![dict exists $nets $output]} {
        dict set nets $output [expr {[dict get $nets $net] ^ [string match *inv* [[$inst getMaster] getName]]}]
        lappend pending $output
      }
    }
  }
  return $nets
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

set core_root [[[instance u_pad_core_clk] findITerm p2c] getNet]
set core_tree [tree_of $core_root]
dict unset core_tree $core_root
set core_registers [registers_under $core_root]
set core_mean [mean_arrival $core_registers]
puts [format "Tree: core_clk reaches %d registers at %.3f ns on average" [llength $core_registers] $core_mean]

# Hang pins on the tree
# The pins get a buffer of their own, fed from the tree net that brings them
# nearest the target time. A tap further than a chain step away is reached
# through a chain of buffers, and up to three more buffers beside the pins
# delay a tap that comes too early. The delay of a buffer is first guessed,
# then measured on the chain, and the tap is chosen again, up to four times,
# while the pins miss their time by 0.1 ns or more.
set chain_step 600.0
set hang_buffers {}

proc new_buffer {name master location input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc build_chain {name pins tap steps extra} {
  lassign [location [driver $tap]] x1 y1
  lassign [location [lindex $pins 0]] x2 y2
  set cells {}
  set input $tap
  for {set step 1} {$step <= $steps + $extra} {incr step} {
    set share [expr {min(1.0, double($step) / ($steps + 1))}]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_chain_net_$step]
    lappend cells [new_buffer ${name}_chain_$step sg13g2_buf_8 \
      [list [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}]] $input $output]
    set input $output
  }
  set output [odb::dbNet_create [ord::get_db_block] ${name}_clock_net]
  lappend cells [new_buffer ${name}_clock_buffer sg13g2_buf_4 [list $x2 $y2] $input $output]
  foreach pin $pins {
    $pin connect $output
  }
  return $cells
}

proc remove_chain {pins cells} {
  foreach pin $pins {
    $pin disconnect
  }
  foreach cell $cells {
    set output [output_net $cell]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}

proc choose_tap {place target candidates step_delay most_steps tried} {
  set best {}
  set best_error 1e9
  dict for {net polarity} $candidates {
    set source [driver $net]
    if {$polarity || $source eq "NULL" || [llength [loads $net]] >= 8 || $net in $tried} {
      continue
    }
    set steps [expr {int([microns_between [location $source] $place] / $::chain_step)}]
    if {$steps > $most_steps} {
      continue
    }
    for {set extra 0} {$extra <= 3} {incr extra} {
      set error [expr {abs([arrival $source] + ($steps + $extra + 1) * $step_delay - $target)}]
      if {$error < $best_error} {
        set best [list $net $steps $extra]
        set best_error $error
      }
    }
  }
  return $best
}

proc hang {name pins target candidates {most_steps 8}} {
  set place [location [lindex $pins 0]]
  set step_delay 0.2
  set tries {}
  set cells {}
  for {set round 0} {$round < 4} {incr round} {
    set choice [choose_tap $place $target $candidates $step_delay $most_steps [lmap try $tries {lindex $try 1}]]
    if {[llength $choice] == 0} {
      break
    }
    lassign $choice tap steps extra
    set start [arrival [driver $tap]]
    set cells [build_chain $name $pins $tap $steps $extra]
    set reached [arrival [lindex $pins 0]]
    lappend tries [list [expr {abs($reached - $target)}] $tap $steps $extra $reached]
    if {abs($reached - $target) < 0.1} {
      break
    }
    set step_delay [expr {($reached - $start) / ($steps + $extra + 1)}]
    remove_chain $pins $cells
    set cells {}
  }
  if {[llength $tries] == 0} {
    error "no tree net has room for $name"
  }
  lassign [lindex [lsort -real -index 0 $tries] 0] error tap steps extra reached
  if {[llength $cells] == 0} {
    set cells [build_chain $name $pins $tap $steps $extra]
  }
  foreach cell $cells {
    lappend ::hang_buffers [$cell getName]
  }
  puts [format "Tree: %s on %s through %d buffers, %.3f ns for %.3f" $name [$tap getName] [expr {$steps + $extra + 1}] $reached $target]
}

# Hang the SRAM clock pins
# Each macro is tapped on the branch of the capture register nearest its
# clock pin, ahead of the core registers. The macro holds its inputs 1 ns
# after the clock at the slow corner and has negative setup, so an early
# macro clock meets hold on its inputs and gives the read more time.
set sram_advance 0.9
foreach macro $macros {
  set clock_pin [$macro findITerm A_CLK]
  set nearest NULL
  set nearest_distance 1e9
  foreach register [dict get $capture_registers $macro] {
    set candidate_distance [microns_between [location [$register findITerm CLK]] [location $clock_pin]]
    if {$candidate_distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $candidate_distance
    }
  }
  set branch [dict create]
  set net [[$nearest findITerm CLK] getNet]
  # Climb from behind the capture register's clock gate to the tree
  while {![dict exists $core_tree $net]} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set cell [[[$source getInst] getMaster] getName]
    if {[string match sg13g2_slgcp_* $cell]} {
      set net [[[$source getInst] findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
      set net [[[$source getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  while {[dict exists $core_tree $net]} {
    dict set branch $net [dict get $core_tree $net]
    set net [[[driver $net] getInst] findITerm A]
    set net [$net getNet]
  }
  set name [regsub -all {\W+} [regsub {\\/u_macro$} [$macro getName] {}] _]
  hang ${name}_macro [list $clock_pin [$macro findITerm A_BIST_CLK]] [expr {$core_mean - $sram_advance}] $branch
}

# Hang the span divider
# Its registers follow it by a clock-to-output, a mux and a small tree, so
# it is tapped that much ahead of the core registers.
set divider_clock [$span_divider findITerm CLK]
set span_registers [registers_under [[$span_mux findITerm X] getNet]]
set nearest NULL
set nearest_distance 1e9
dict for {net polarity} $core_tree {
  set candidate_distance [microns_between [location [driver $net]] [location $divider_clock]]
  if {!$polarity && $candidate_distance < $nearest_distance} {
    set nearest $net
    set nearest_distance $candidate_distance
  }
}
$divider_clock connect $nearest
set span_delay [expr {[mean_arrival $span_registers] - [arrival $divider_clock]}]
$divider_clock disconnect
hang span_divider [list $divider_clock] [expr {$core_mean - $span_delay}] $core_tree
puts [format "Tree: span_clk_int reaches %d registers at %.3f ns on average" \
  [llength $span_registers] [mean_arrival $span_registers]]

# Hang the status registers
# Their pads take 4.8 ns of the period at 10 pF and the slow corner, so the
# registers are clocked near the tree's root, 2 ns ahead of the core
# registers. Their own inputs are short and keep the setup time that this
# takes from them.
set status_advance 2.0
foreach register $status_registers port {irq bist_done bist_fail} {
  hang ${port}_status [list [$register findITerm CLK]] [expr {$core_mean - $status_advance}] $core_tree
}

# Hang the test clock inputs
# In scan shift each mux passes core_clk to its own tree, which is timed
# against the core registers, so the mux is tapped ahead by the delay of its
# tree from A0.
unset_dont_touch [get_cells $clock_cells]
foreach mux $clock_muxes name {fig spi span} {
  set registers [registers_under [[$mux findITerm X] getNet]]
  set mux_delay [expr {[mean_arrival $registers] - [arrival [$mux findITerm A0]]}]
  hang ${name}_test [list [$mux findITerm A1]] [expr {$core_mean - $mux_delay}] $core_tree
}
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_cells $hang_buffers]

# Give every clock a tree
# A clock with few registers can be left with them on its mux; one buffer
# then drives them.
foreach mux $clock_muxes {
  set net [[$mux findITerm X] getNet]
  set direct 0
  foreach iterm [loads $net] {
    if {[[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      incr direct
    }
  }
  if {$direct > 0} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [string map {\\ {}} [$net getName]]] \
      -buffer_name [$mux getName]_root -net_name [$mux getName]_root
    puts "Tree: [$mux getName] drove $direct registers, now behind a buffer"
  }
}

# Balance the leaves of core_clk
# Each leaf whose earliest register comes more than a window ahead of the
# latest gets a buffer ahead of its driver, for up to three rounds, unless
# its latest register would then pass the latest of the tree. The hang
# chains load the tree, so the leaves are balanced after them. The
# placement estimate misjudges single leaves by up to 0.18 ns once routed,
# so the routing stage balances them once more on the extraction.
set leaf_window 0.16
set leaf_rounds 3
set leaf_delay_cell sg13g2_buf_1
set held_registers [concat $status_registers [list $span_divider]]

estimate_parasitics -placement
set groups [leaf_groups $core_root $held_registers]
lassign [register_span $groups] earliest latest
set leaf_target [expr {$latest - $leaf_window}]
puts [format "Tree: core_clk leaves %d, registers %.3f to %.3f ns, leaves that start before %.3f ns are delayed" \
  [dict size $groups] $earliest $latest $leaf_target]
for {set round 1} {$round <= $leaf_rounds} {incr round} {
  set delayed [delay_early_leaves $groups $leaf_target $latest $leaf_delay_cell leaf_delay_$round leaf_delay_net_$round]
  estimate_parasitics -placement
  lassign [register_span $groups] earliest latest_now
  puts [format "Tree: leaf round %d delayed %d leaves, registers %.3f to %.3f ns" $round $delayed $earliest $latest_now]
  if {$delayed == 0} {
    break
  }
}
set leaf_buffers [get_cells -quiet leaf_delay_*]
puts "Tree: [llength $leaf_buffers] leaf delay buffers"
if {[llength $leaf_buffers] > 0} {
  set_dont_touch $leaf_buffers
}

# Hang the span divider again
# Balancing moved the core registers later, and the divider's lead on them
# is bounded at the ports, so it is tapped anew from the balanced tree. Nets
# of the other chains are no taps.
set divider_chain {}
foreach name $hang_buffers {
  if {[string match span_divider_* $name]} {
    lappend divider_chain [[ord::get_db_block] findInst $name]
  }
}
foreach cell $divider_chain {
  $cell setDoNotTouch 0
}
remove_chain [list $divider_clock] $divider_chain
set hang_buffers [lsearch -all -inline -not -glob $hang_buffers span_divider_*]
set core_tree [tree_of $core_root]
dict unset core_tree $core_root
foreach net [dict keys $core_tree] {
  if {[[[driver $net] getInst] getName] in $hang_buffers} {
    dict unset core_tree $net
  }
}
set core_mean [mean_arrival $core_registers]
hang span_divider [list $divider_clock] [expr {$core_mean - $span_delay}] $core_tree
set_dont_touch [get_cells [lsearch -all -inline -glob $hang_buffers span_divider_*]]
puts [format "Tree: core_clk reaches %d registers at %.3f ns on average once balanced" [llength $core_registers] $core_mean]

# Time every mode at both corners
# With the tree built the constraints are read again, so that clocks are
# propagated and the port budgets count from the tree. Each mode gets a
# scene at either corner; the first mode read replaces the constraints
# read before.
set ::clock_tree_built 1
foreach mode {func shift bist} {
  read_sdc -mode $mode [regsub {func\.sdc$} $constraints $mode.sdc]
  define_scene ${mode}_slow -mode $mode -liberty $slow_liberty
  define_scene ${mode}_fast -mode $mode -liberty $fast_liberty
}
# A scene takes no estimate values that were given before it was defined.
set_corner_wire_rc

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

# Repair timing on the built tree
# Setup is repaired at the slow corner and hold at the fast one. The hold
# margin covers the SRAM inputs, which hold their data 1 ns after the clock.
# The drive-1 buffer serves the leaf delays above, and is barred from here on.
set_dont_use {sg13g2_buf_1}
estimate_parasitics -placement
report_scenes Tree
repair_design -slew_margin 50

# Let setup repair close the ends within reach
# RSS_REPAIR_HOOK names the router's own settings for that, which the later
# stages keep, since the design stores them.
source $::env(RSS_REPAIR_HOOK)
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
global_connect

# Report the tree and the timing
estimate_parasitics -placement
report_scenes Tree
report_clock_latency -scenes func_slow
report_clock_latency -scenes func_fast
report_design_area
report_tns -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes {func_slow shift_slow bist_slow} -group_path_count 10 -sort_by_slack -format end > $report_stem.paths.rpt
report_checks -path_delay min -scenes {func_fast shift_fast bist_fast} -group_path_count 10 -sort_by_slack -format end >> $report_stem.paths.rpt
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 3 >> $report_stem.paths.rpt
puts "Tree: worst paths in $report_stem.paths.rpt"

write_db $tree_database
write_def $report_stem.def
puts "Tree: wrote $tree_database"
