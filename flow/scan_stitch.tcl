# Scan chain stitching
# Sourced by the placement stage after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "no pin $pin on $pad"
  }
  return [[$inst findITerm $pin] getNet]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_distance {first second} {
  lassign [pin_location $first] x1 y1
  lassign [pin_location $second] x2 y2
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Distance along the axes between two flops or points
proc flop_distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Group flops by band of rows, from south to north
proc band_passes {flops band_height} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 1] / $band_height}] $flop
  }
  set passes {}
  foreach band [lsort -integer [dict keys $bands]] {
    lappend passes [dict get $bands $band]
  }
  return $passes
}

# Order the flops of each pass in turn, west to east and back
# The first pass runs from the east when from_east is set.
proc walk_passes {passes from_east} {
  set walk {}
  for {set index 0} {$index < [llength $passes]} {incr index} {
    if {($index + $from_east) % 2 == 0} {
      lappend walk {*}[lsort -integer -index 0 [lindex $passes $index]]
    } else {
      lappend walk {*}[lsort -integer -decreasing -index 0 [lindex $passes $index]]
    }
  }
  return $walk
}

# Shorten a walk by reversing stretches of it
# The first and last points stay. A step a-b is traded for a step from a
# or b to one of its eight nearest points wherever reversing the stretch
# between makes the walk shorter, until no trade does. The nearest points
# are looked up in a grid of square cells of the given size.
proc shorten_walk {points cell} {
  set count [llength $points]
  set grid [dict create]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x y
    dict lappend grid [list [expr {$x / $cell}] [expr {$y / $cell}]] $i
  }
  set neighbours {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x y
    set near {}
    for {set column [expr {$x / $cell - 1}]} {$column <= $x / $cell + 1} {incr column} {
      for {set row [expr {$y / $cell - 1}]} {$row <= $y / $cell + 1} {incr row} {
        if {![dict exists $grid [list $column $row]]} {
          continue
        }
        foreach j [dict get $grid [list $column $row]] {
          if {$j != $i} {
            lappend near [list [flop_distance [lindex $points $i] [lindex $points $j]] $j]
          }
        }
      }
    }
    lappend neighbours [lmap entry [lrange [lsort -integer -index 0 $near] 0 7] {lindex $entry 1}]
  }

  set tour {}
  for {set i 0} {$i < $count} {incr i} {
    lappend tour $i
  }
  set position $tour
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set a [lindex $tour $i]
      set b [lindex $tour $i+1]
      set step [flop_distance [lindex $points $a] [lindex $points $b]]
      set from -1
      foreach c [lindex $neighbours $a] {
        set j [lindex $position $c]
        if {$j <= $i + 1 || $j >= $count - 1} {
          continue
        }
        set d [lindex $tour $j+1]
        set gain [expr {$step + [flop_distance [lindex $points $c] [lindex $points $d]]
          - [flop_distance [lindex $points $a] [lindex $points $c]] - [flop_distance [lindex $points $b] [lindex $points $d]]}]
        if {$gain > 0} {
          set from [expr {$i + 1}]
          set to $j
          break
        }
      }
      if {$from < 0} {
        foreach c [lindex $neighbours $b] {
          set j [lindex $position $c]
          if {$j < 1 || $j >= $i} {
            continue
          }
          set e [lindex $tour $j-1]
          set gain [expr {$step + [flop_distance [lindex $points $e] [lindex $points $c]]
            - [flop_distance [lindex $points $e] [lindex $points $a]] - [flop_distance [lindex $points $c] [lindex $points $b]]}]
          if {$gain > 0} {
            set from $j
            set to $i
            break
          }
        }
      }
      if {$from < 0} {
        continue
      }
      set tour [lreplace $tour $from $to {*}[lreverse [lrange $tour $from $to]]]
      for {set k $from} {$k <= $to} {incr k} {
        lset position [lindex $tour $k] $k
      }
      set improved 1
    }
  }
  return [lmap index $tour {lindex $points $index}]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Put a new cell where its neighbour stands; detailed placement moves it later.
proc new_cell {master name neighbour} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# Trace a flop's clock back to its tree
# The trace passes buffers, inverters and clock gates and stops at the root,
# a pad or a test clock mux. An odd number of inverters means the flop
# takes the falling edge.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_inv_} $cell]} {
      incr inversions
      set input A
    } elseif {[regexp {^sg13g2_buf_} $cell]} {
      set input A
    } elseif {[regexp {^sg13g2_s?lgcp_} $cell]} {
      set input CLK
    } else {
      break
    }
    set next [[[$driver getInst] findITerm $input] getNet]
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  return [list [expr {$inversions % 2 ? "fall" : "rise"}] [$net getName]]
}

# Find the scan flops and their clock trees
set flops {}
set tree_size [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [clock_source $inst] edge root
  dict incr tree_size $root
  lappend flops [list $x $y $edge $root $inst]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops"
}
set core_tree [lindex [lsort -stride 2 -index 1 -integer -decreasing $tree_size] 0]
puts "Scan: stitching $flop_count scan flops into $chain_count chains, core tree $core_tree"

# Cut the core into slices of equal flop count
# Slices go from south to north in the order of both pad rows, which have
# bit 0 at their south end, so that no two chains cross.
set flops [lsort -integer -index 0 $flops]
set flops [lsort -integer -index 1 $flops]
set slices {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend slices [lrange $flops [expr {$chain * $flop_count / $chain_count}] [expr {($chain + 1) * $flop_count / $chain_count - 1}]]
}

# Start each chain beside its scan-in pad
# The functional path from a fig_data pad into the first scan data pin is a
# figure clock crossing, bounded by one core period after the 5.0 ns input
# delay, so it must stay short. Each chain therefore starts on the core flop
# nearest its pad and reaches its own slice in one flop-to-flop step, which
# has a whole period. A chain that holds a falling-edge flop starts on that
# flop instead and takes none. Read capture registers are passed over,
# because the tree stage moves them to their macros.
set core_box [$block getCoreArea]
set core_middle [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set taken [dict create]
set leads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[lsearch -exact -index 2 [lindex $slices $chain] fall] >= 0} {
    lappend leads {}
    continue
  }
  lassign [pin_location [[$block findInst u_pad_fig_data_$chain] findITerm p2c]] pad_x pad_y
  set lead {}
  set nearest 1e12
  foreach flop $flops {
    lassign $flop x y edge root inst
    set name [$inst getName]
    if {$edge ne "rise" || $root ne $core_tree || [dict exists $taken $name]
        || [string match *sync_stage_0* $name] || [string match *read_data_q* $name]} {
      continue
    }
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$distance < $nearest} {
      set lead $flop
      set nearest $distance
    }
  }
  dict set taken [[lindex $lead 4] getName] $chain
  lappend leads $lead
}

set shortening_cell [expr {40 * [$block getDbUnitsPerMicron]}]
set test_mode [pad_net u_pad_test_mode p2c]
set lockup_count 0
set total_wire 0.0
set farthest_start 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set falling {}
  set core_flops {}
  set others [dict create]
  foreach flop [lindex $slices $chain] {
    if {[dict exists $taken [[lindex $flop 4] getName]]} {
      continue
    } elseif {[lindex $flop 2] eq "fall"} {
      lappend falling $flop
    } elseif {[lindex $flop 3] eq $core_tree} {
      lappend core_flops $flop
    } else {
      dict lappend others [lindex $flop 3] $flop
    }
  }
  set falling [lsort -integer -index 0 $falling]
  set lead [lindex $leads $chain]

  # Walk the slice in passes
  # Each pass runs along one band of four cell rows and turns at its end
  # into the next band, so that the chain ends on the east edge near its
  # span_data pad. Only core tree flops are walked here, and the other trees
  # join the walk below. A band that the cut between two slices leaves with
  # few flops joins its neighbour, so that no pass begins or ends in the
  # middle of the core. A chain that starts in the west needs an odd number
  # of passes, and one that starts on an east falling-edge flop an even
  # number. Where the bands give the other, the fullest band is walked in
  # two passes of two rows.
  set from_east [expr {[llength $falling] > 0 && [lindex $falling end 0] > $core_middle}]
  set passes [band_passes $core_flops $band_height]
  if {[llength $passes] > 2 && [llength [lindex $passes 0]] < [llength [lindex $passes 1]] / 2} {
    set passes [lreplace $passes 0 1 [concat [lindex $passes 0] [lindex $passes 1]]]
  }
  if {[llength $passes] > 2 && [llength [lindex $passes end]] < [llength [lindex $passes end-1]] / 2} {
    set passes [lreplace $passes end-1 end [concat [lindex $passes end-1] [lindex $passes end]]]
  }
  if {[llength $passes] % 2 == $from_east} {
    set split -1
    set split_size 0
    for {set index 0} {$index < [llength $passes]} {incr index} {
      set lower {}
      set upper {}
      foreach flop [lindex $passes $index] {
        if {[lindex $flop 1] % $band_height < $band_height / 2} {
          lappend lower $flop
        } else {
          lappend upper $flop
        }
      }
      set size [expr {min([llength $lower], [llength $upper])}]
      if {$size > $split_size} {
        set split $index
        set split_size $size
        set halves [list $lower $upper]
      }
    }
    if {$split < 0} {
      error "scan chain $chain: no band of its slice can be walked in two passes"
    }
    set passes [lreplace $passes $split $split {*}$halves]
  }
  set walk [walk_passes $passes $from_east]

  # Shorten the walk
  # The passes keep each step short, but wherever a band is thin or broken
  # they leave long steps that a local search takes out. The chain's first
  # flop and its span_data pad stay at the ends.
  if {$lead ne ""} {
    set first $lead
  } else {
    set first [lindex $falling end]
  }
  lassign [pin_location [[$block findInst u_pad_span_data_$chain] findITerm c2p]] pad_x pad_y
  set scan_out [list $pad_x $pad_y]
  set walk [lrange [shorten_walk [concat [list $first] $walk [list $scan_out]] $shortening_cell] 1 end-1]

  # Group the chain's flops by clock
  # Falling-edge flops come first: after them the chain moves to the rising
  # edge half a period later, which needs no lockup latch. The rising-edge
  # flops of each other tree (figure, SPI and span clocks) then sit between
  # two runs of core tree flops, so that every change of tree meets the core
  # clock, whose crossings the functional constraints bound. Each other tree
  # is walked in passes of its own and goes in once, either way round, at
  # the step between two core tree flops where it adds the least wire. A
  # synchronizer's first stage is never the flop before it, as it would
  # drive a lockup latch.
  set core $walk
  if {$lead ne ""} {
    set core [linsert $core 0 $lead]
  }
  set insertions [dict create]
  dict for {root flops_of_tree} $others {
    set forward [walk_passes [band_passes $flops_of_tree $band_height] 0]
    set best 0
    set best_cost 1e12
    for {set index 1} {$index < [llength $core]} {incr index} {
      set before [lindex $core $index-1]
      set after [lindex $core $index]
      if {[dict exists $insertions $index] || [string match *sync_stage_0* [[lindex $before 4] getName]]} {
        continue
      }
      foreach run [list $forward [lreverse $forward]] {
        set cost [expr {[flop_distance $before [lindex $run 0]] + [flop_distance [lindex $run end] $after] - [flop_distance $before $after]}]
        if {$cost < $best_cost} {
          set best $index
          set best_cost $cost
          set best_run $run
        }
      }
    }
    if {$best == 0} {
      error "scan chain $chain: too few core tree flops to part [dict size $others] other trees"
    }
    dict set insertions $best $best_run
  }
  set members [lmap flop $falling {lrange $flop 2 4}]
  for {set index 0} {$index < [llength $core]} {incr index} {
    if {[dict exists $insertions $index]} {
      lappend members {*}[lmap flop [dict get $insertions $index] {lrange $flop 2 4}]
    }
    lappend members [lrange [lindex $core $index] 2 4]
  }

  # Keep each synchronizer's first stage off the chain's end and off a lockup latch
  # Its output may feed nothing but the second stage. The scan output and a
  # lockup latch would be loads of their own, while the next flop's scan
  # input is closed by scan_en. Such a stage changes places with the nearest
  # flop before it on the same edge and tree.
  for {set index 0} {$index < [llength $members]} {incr index} {
    set member [lindex $members $index]
    if {![string match *sync_stage_0* [[lindex $member 2] getName]]} {
      continue
    }
    set next [lindex $members [expr {$index + 1}]]
    if {$next ne "" && !([lindex $member 0] eq "rise" && [lindex $next 0] eq "rise" && [lindex $next 1] ne [lindex $member 1])} {
      continue
    }
    set swapped 0
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $members $other]
      if {![string match *sync_stage_0* [[lindex $candidate 2] getName]] && [lrange $candidate 0 1] eq [lrange $member 0 1]} {
        set members [lreplace $members $other $other $member]
        set members [lreplace $members $index $index $candidate]
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      error "scan chain $chain: no flop to take the place of [[lindex $member 2] getName]"
    }
  }

  # Connect scan data from the fig_data pad through the chain
  # A lockup latch, open while the launching clock is low, sits wherever the
  # chain passes from one rising-edge tree to another.
  set previous_net [pad_net u_pad_fig_data_$chain p2c]
  set previous_pin [[$block findInst u_pad_fig_data_$chain] findITerm p2c]
  set previous_member {}
  set wire 0.0
  set position 0
  set lockups 0
  foreach member $members {
    lassign $member edge root inst
    incr position
    if {$previous_member ne "" && $edge eq "rise" && [lindex $previous_member 0] eq "rise" && $root ne [lindex $previous_member 1]} {
      set latch [new_cell sg13g2_dllrq_1 scan_lockup_${chain}_$lockups [lindex $previous_member 2]]
      set tie [new_cell sg13g2_tiehi scan_lockup_tie_${chain}_$lockups [lindex $previous_member 2]]
      set tie_net [new_net scan_lockup_tie_net_${chain}_$lockups]
      set latch_net [new_net scan_lockup_net_${chain}_$lockups]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[[lindex $previous_member 2] findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      set previous_net $latch_net
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    set step [pin_distance $previous_pin [$inst findITerm SCD]]
    if {$position == 1} {
      set first_step $step
    }
    set wire [expr {$wire + $step}]
    set data_output [$inst findITerm Q]
    set previous_pin $data_output
    if {[$data_output getNet] eq "NULL"} {
      $data_output connect [new_net scan_chain_${chain}_$position]
    }
    set previous_net [$data_output getNet]
    set previous_member $member
  }
  incr lockup_count $lockups

  # Bring the chain out on the span_data pad
  # Where the scan-out mux of the netlist still stands before the pad, its
  # tied-low scan input takes the chain. Else a new mux, selected by
  # test_mode, goes in beside the pad's present driver, which stays on its
  # functional input.
  set pad_input [[$block findInst u_pad_span_data_$chain] findITerm c2p]
  set functional [$pad_input getNet]
  set driver [lindex $members end 2]
  foreach iterm [$functional getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set tied_input NULL
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal] && [[[$source getInst] getMaster] getName] eq "sg13g2_tielo"} {
        set tied_input $iterm
      }
    }
  }
  if {$tied_input ne "NULL"} {
    $tied_input disconnect
    $tied_input connect $previous_net
  } else {
    set mux [new_cell sg13g2_mux2_1 scan_out_mux_$chain $driver]
    set mux_net [new_net scan_out_$chain]
    $pad_input disconnect
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous_net
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $mux_net
    $pad_input connect $mux_net
  }
  puts [format "Scan: chain %d of %d flops and %d lockup latches, from %s to %s" $chain [llength $members] $lockups \
    [[lindex $members 0 2] getName] [[lindex $members end 2] getName]]

  # Report the chain's wire
  # Each step is measured between pin centres along the axes.
  set last_step [pin_distance $previous_pin $pad_input]
  set wire [expr {$wire + $last_step}]
  puts [format "Scan: chain %d spans %.0f um, fig_data\[%d\] %.0f um from the first scan input, last flop %.0f um from span_data\[%d\]" \
    $chain $wire $chain $first_step $last_step $chain]
  set total_wire [expr {$total_wire + $wire}]
  set farthest_start [expr {max($farthest_start, $first_step)}]
}
puts "Scan: $lockup_count lockup latches in all"
puts [format "Scan: %.0f um of scan wire in all, first scan inputs %.0f um from their pads at most" $total_wire $farthest_start]

# Connect the supplies of the new cells
global_connect
