# Scan chain that skips one flop
# Reads RSS_IN (a stitched database) and writes RSS_OUT, a netlist in which
# the flop after the 500th of chain 3 is taken out of the chain: its
# successor's scan input is moved onto the 500th flop's output. The scan
# testbench must then find chain 3 one shift cycle short and fail.

read_db $::env(RSS_IN)
set block [ord::get_db_block]
set chain 3
set position 500

# Find the flop whose scan input a net drives
# Buffers and inverters that repair put into the scan path are passed.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
    if {[regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$inst getMaster] getName]]} {
      set load [scan_load [[$inst findITerm X] getNet]]
      if {$load ne "NULL"} {
        return $load
      }
    }
    if {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
      set load [scan_load [[$inst findITerm Y] getNet]]
      if {$load ne "NULL"} {
        return $load
      }
    }
    if {[regexp {^sg13g2_dll} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      set load [scan_load [[$inst findITerm Q] getNet]]
      if {$load ne "NULL"} {
        return $load
      }
    }
  }
  return NULL
}

# Walk the chain from its fig_data pad
set net [[[$block findInst u_pad_fig_data_$chain] findITerm p2c] getNet]
for {set index 1} {$index <= $position} {incr index} {
  set net [[[[scan_load $net] getInst] findITerm Q] getNet]
}
set skipped [[scan_load $net] getInst]
set successor [scan_load [[$skipped findITerm Q] getNet]]

# Move the successor's scan input past the skipped flop
$successor disconnect
$successor connect $net
puts "Case: chain $chain skips [$skipped getName], [[$successor getInst] getName] now shifts from [$net getName]"

write_verilog $::env(RSS_OUT)
puts "Case: wrote $::env(RSS_OUT)"
