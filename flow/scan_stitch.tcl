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

# Order the flops along the core
# Bands of four cell rows are walked from south to north, west to east and
# back, and the walk is cut into eight chains of equal length.
set flops {}
set tree_size [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set along [expr {$band % 2 ? -$x : $x}]
  lassign [clock_source $inst] edge root
  dict incr tree_size $root
  lappend flops [list $band $along $edge $root $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops"
}
set core_tree [lindex [lsort -stride 2 -index 1 -integer -decreasing $tree_size] 0]
puts "Scan: stitching $flop_count scan flops into $chain_count chains, core tree $core_tree"

set test_mode [pad_net u_pad_test_mode p2c]
set lockup_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]

  # Group the chain's flops by clock
  # Falling-edge flops come first: after them the chain moves to the rising
  # edge half a period later, which needs no lockup latch. The rising-edge
  # flops of each other tree (figure, SPI and span clocks) then sit between
  # two runs of core tree flops, so that every change of tree meets the core
  # clock, whose crossings the functional constraints bound.
  set falling {}
  set core {}
  set others [dict create]
  foreach entry [lrange $flops $first $last] {
    lassign $entry band along edge root inst
    set member [list $edge $root $inst]
    if {$edge eq "fall"} {
      lappend falling $member
    } elseif {$root eq $core_tree} {
      lappend core $member
    } else {
      dict lappend others $root $member
    }
  }
  set run [expr {([llength $core] + [dict size $others]) / ([dict size $others] + 1)}]
  set members [concat $falling [lrange $core 0 $run-1]]
  set start $run
  foreach root [lsort [dict keys $others]] {
    lappend members {*}[dict get $others $root] {*}[lrange $core $start [expr {$start + $run - 1}]]
    incr start $run
  }
  lappend members {*}[lrange $core $start end]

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
  set previous_member {}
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
    set data_output [$inst findITerm Q]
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
}
puts "Scan: $lockup_count lockup latches in all"

# Connect the supplies of the new cells
global_connect
