# Scan chain lengths
# Reads RSS_IN (a placed or routed database) and writes RSS_OUT, the plusargs
# that give the scan testbench each chain's length.

set database [expr {[info exists ::env(RSS_IN)] && $::env(RSS_IN) ne "" ? $::env(RSS_IN) : "build/flow/3_place.odb"}]
set plusarg_file [expr {[info exists ::env(RSS_OUT)] && $::env(RSS_OUT) ne "" ? $::env(RSS_OUT) : "build/scan/chains.f"}]
set chain_count 8

read_db $database
set block [ord::get_db_block]
puts "Scan chains: $database"

proc pad_pin {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "no pin $pin on $pad"
  }
  return [$inst findITerm $pin]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Classify a cell that the scan data or a clock may pass
# Returns the input pin to follow and whether the cell inverts, or nothing.
proc pass_pin {cell} {
  if {[regexp {^sg13g2_inv_} $cell]} {
    return {A 1}
  }
  if {[regexp {^sg13g2_(buf|dlygate4sd[123])_} $cell]} {
    return {A 0}
  }
  if {[regexp {^sg13g2_s?lgcp_} $cell]} {
    return {CLK 0}
  }
  # The test clock muxes select A1 (core_clk) while test_mode is high.
  if {[regexp {^sg13g2_mux2_} $cell]} {
    return {A1 0}
  }
  return {}
}

# Find the edge on which a flop shifts
# The clock is traced back to the core_clk pad through buffers, inverters,
# clock gates and the test clock muxes. An odd number of inverters means the
# falling edge.
set clock_pad [[pad_pin u_pad_core_clk p2c] getInst]

proc shift_edge {flop} {
  global clock_pad
  set net [[$flop findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$inst eq $clock_pad} {
      return [expr {$inversions % 2 ? "fall" : "rise"}]
    }
    set pass [pass_pin [[$inst getMaster] getName]]
    if {$pass eq ""} {
      break
    }
    lassign $pass pin inverting
    incr inversions $inverting
    set net [[$inst findITerm $pin] getNet]
  }
  error "[$flop getName] is not clocked from the core_clk pad in test mode"
}

# Follow the scan data to the next element of a chain
# Returns the element (flop or lockup latch), its kind and the inversions
# passed on the way, or nothing where the data leaves the cells.
proc next_element {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list $inst flop $inversions]
      } elseif {[regexp {^sg13g2_dll} $cell] && $pin eq "D"} {
        lappend found [list $inst latch $inversions]
      } elseif {[regexp {^sg13g2_(inv|buf|dlygate4sd[123])_} $cell]} {
        set inverting [expr {[regexp {^sg13g2_inv_} $cell] ? 1 : 0}]
        set output [$inst findITerm [expr {$inverting ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversions + $inverting}]]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan data on [$net getName] reaches [llength $found] elements"
  }
  return [lindex $found 0]
}

# Follow a chain's end through buffers and the scan-out mux to its pad
proc output_inversions {net pad depth} {
  if {$depth > 20} {
    return -1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $pad} {
      return 0
    }
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set inverting [expr {[regexp {^sg13g2_inv_} $cell] ? 1 : 0}]
    set output NULL
    if {[regexp {^sg13g2_(inv|buf|dlygate4sd[123])_} $cell]} {
      set output [$inst findITerm [expr {$inverting ? "Y" : "X"}]]
    } elseif {[regexp {^sg13g2_mux2_} $cell] && $pin eq "A1"} {
      set output [$inst findITerm X]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set rest [output_inversions [$output getNet] $pad [expr {$depth + 1}]]
      if {$rest >= 0} {
        return [expr {$rest + $inverting}]
      }
    }
  }
  return -1
}

# Trace every chain
# Time runs in half periods from the rising edge after which the tester
# drives scan-in. Each flop captures at its next own edge, so a falling-edge
# flop at the head of a chain shifts within the same period and adds no shift
# cycle. A lockup latch passes the bit in the low phase and adds none either.
set plusargs {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[pad_pin u_pad_fig_data_$chain p2c] getNet]
  set flops 0
  set falling 0
  set latches 0
  set inversions 0
  set half_periods 0
  set visited [dict create]
  while {[set element [next_element $net]] ne ""} {
    lassign $element inst kind passed
    if {[dict exists $visited [$inst getName]]} {
      error "chain $chain loops at [$inst getName]"
    }
    dict set visited [$inst getName] 1
    incr inversions $passed
    if {$kind eq "latch"} {
      incr latches
      set net [[$inst findITerm Q] getNet]
    } else {
      incr flops
      set edge [shift_edge $inst]
      if {$edge eq "fall"} {
        incr falling
        set half_periods [expr {$half_periods % 2 ? $half_periods + 2 : $half_periods + 1}]
      } else {
        set half_periods [expr {$half_periods % 2 ? $half_periods + 1 : $half_periods + 2}]
      }
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  set tail [expr {$net eq "NULL" ? -1 : [output_inversions $net [[pad_pin u_pad_span_data_$chain c2p] getInst] 0]}]
  if {$flops == 0 || $tail < 0} {
    error "chain $chain does not run from fig_data\[$chain\] to span_data\[$chain\]"
  }
  incr inversions $tail
  set cycles [expr {($half_periods + 1) / 2}]
  set inverted [expr {$inversions % 2}]
  puts [format "Scan chains: chain %d of %d flops (%d on the falling edge) and %d lockup latches, %d shift cycles%s" \
    $chain $flops $falling $latches $cycles [expr {$inverted ? ", inverted" : ""}]]
  lappend plusargs +scan_flops_$chain=$flops +scan_cycles_$chain=$cycles +scan_inverted_$chain=$inverted
  lappend lengths $flops
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "Scan chains: %d to %d flops, spread %.2f%%" $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]

# Write the plusargs
file mkdir [file dirname $plusarg_file]
set output [open $plusarg_file w]
puts $output [join $plusargs \n]
close $output
puts "Scan chains: wrote $plusarg_file"
