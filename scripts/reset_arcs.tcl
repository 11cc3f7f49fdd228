# Clear-arc paths of the soft resets

# Inputs
# RSS_LAYOUT is the stem of a routed stage (build/flow/6_finish), whose DEF
# and slow extraction are read. RSS_OUT names the report. RSS_NO_CLAMP=1
# counts every clamped endpoint as unclamped, the check's failing case.
source flow/setup.tcl
set stem [file normalize $::env(RSS_LAYOUT)]
set output [file normalize $::env(RSS_OUT)]
set clamps_seen [expr {[environment_value RSS_NO_CLAMP 0] eq "0"}]
set sdc constraints/rss_chip_func.sdc
set report [open $output w]

proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc stop {message} {
  say "FAIL $message"
  close $::report
  exit 1
}

foreach file [list $technology_lef {*}$cell_lefs {*}$slow_liberty $stem.def $stem.slow.spef $sdc] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}
if {![info exists ::env(RSS_CORE_PERIOD)]} {
  stop "RSS_CORE_PERIOD is not set"
}

# Load the routed layout at the slow corner
say "Layout: $stem.def with $stem.slow.spef, core period $::env(RSS_CORE_PERIOD) ns"
read_lef $technology_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_liberty {
  read_liberty $lib
}
read_def $stem.def
read_spef $stem.slow.spef
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]

# Soft resets
# Each reset is named by its synchronizer, whose last stage starts every path.
# An engine request asserts the figure and span-core synchronizers at the
# same core_clk edge as the engine one, so their registers are held from
# that edge too and count as inside the engine reset.
set resets {
  u_engine_reset_sync {u_figure_reset_sync u_span_core_reset_sync}
  u_figure_reset_sync {}
  u_fig_reset_sync {}
  u_span_core_reset_sync {}
  u_span_reset_sync {}
}
set sync_path u_core/u_clock_reset

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Find the last stage of a synchronizer
proc sync_flop {sync} {
  set pattern "$::sync_path/$sync/sync_stage_1*"
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop "[llength $found] cells match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Walk a reset net to the RESET_B pins it clears
# The walk passes buffers, inverters, delay cells and the synchronizer's own
# test mux, and counts the inversions, so that only pins that go low with
# the reset are taken. Any other load takes the reset as data.
proc cleared_registers {sync flop} {
  set test_mux "$::sync_path/$sync/u_cell"
  set registers [dict create]
  set data_loads 0
  set pending [lmap iterm [output_iterms $flop] {list [$iterm getNet] 0}]
  set visited [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B"} {
        if {!$inverted} {
          dict set registers [plain [$inst getName]] $inst
        }
        continue
      }
      set passes [expr {[regexp {^sg13g2_(buf|dlygate)} $cell] && $pin eq "A"}]
      set flips [expr {[regexp {^sg13g2_inv_} $cell] && $pin eq "A"}]
      if {[plain [$inst getName]] eq $test_mux && $pin in {A0 A1}} {
        set passes 1
      }
      if {!$passes && !$flips} {
        incr data_loads
        continue
      }
      foreach next [output_iterms $inst] {
        lappend pending [list [$next getNet] [expr {$inverted ^ $flips}]]
      }
    }
  }
  return [list $registers $data_loads]
}

# Find scan lockup latches
# A lockup latch is a latch whose output reaches only scan data pins,
# through buffers at most. Its input and the scan data pins carry no
# functional value while scan_en is low.
proc only_scan_data {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      continue
    }
    if {$depth < 8 && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && $pin eq "A"} {
      foreach next [output_iterms $inst] {
        if {![only_scan_data [$next getNet] [expr {$depth + 1}]]} {
          return 0
        }
      }
      continue
    }
    return 0
  }
  return 1
}

set macros [dict create]
set lockups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [plain [$inst getName]] 1
  } elseif {[$master findMTerm GATE_N] ne "NULL"} {
    set outputs [output_iterms $inst]
    if {[llength $outputs] == 1 && [only_scan_data [[lindex $outputs 0] getNet] 0]} {
      dict set lockups [plain [$inst getName]] 1
    }
  }
}

# Registers behind each clock gate
# A gate whose clock reaches only registers inside a reset counts as inside
# it, since the registers that it clocks are held by that reset. Lockup
# latches on its clock are passed over.
proc clocked_registers {inst depth} {
  set registers {}
  foreach out [output_iterms $inst] {
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set cell [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $::lockups [plain [$load getName]]]} {
        continue
      }
      if {$depth < 40 && (([regexp {^sg13g2_(buf|inv)_} $cell] && $pin eq "A") || ([regexp {lgcp} $cell] && $pin eq "CLK"))} {
        lappend registers {*}[clocked_registers $load [expr {$depth + 1}]]
      } elseif {$pin eq "CLK" && [$load getMaster] ne "NULL" && [[$load getMaster] findMTerm RESET_B] ne "NULL"} {
        lappend registers [plain [$load getName]]
      } else {
        lappend registers "other load [plain [$load getName]]/$pin"
      }
    }
  }
  return $registers
}

set clock_gates [dict create]
foreach inst [$block getInsts] {
  if {[regexp {lgcp} [[$inst getMaster] getName]]} {
    dict set clock_gates [plain [$inst getName]] [lsort -unique [clocked_registers $inst 0]]
  }
}
say "Layout: [dict size $macros] macros, [dict size $lockups] scan lockup latches, [dict size $clock_gates] clock gates"

# Check that the grouped synchronizers take the engine request
# Every startpoint that reaches the engine synchronizer's first stage must
# reach theirs as well, or they do not assert at the same edge.
proc request_startpoints {sync} {
  set pins [get_pins -quiet $::sync_path/$sync/sync_stage_0*/D]
  if {[llength $pins] != 1} {
    stop "no single first stage in $sync"
  }
  return [lsort -unique [lmap pin [get_fanin -to $pins -flat -startpoints_only] {get_full_name $pin}]]
}

dict for {sync grouped} $resets {
  if {![llength $grouped]} {
    continue
  }
  set request [request_startpoints $sync]
  foreach other $grouped {
    set missing {}
    foreach start $request {
      if {$start ni [request_startpoints $other]} {
        lappend missing $start
      }
    }
    if {[llength $missing]} {
      stop "$other does not take $sync's request from [lindex $missing 0]"
    }
  }
  say "Reset $sync: [llength $request] request startpoints, shared by [join $grouped {, }]"
}

# Registers of each reset
set flops [dict create]
set registers [dict create]
dict for {sync grouped} $resets {
  set flop [sync_flop $sync]
  dict set flops $sync [plain [$flop getName]]
  lassign [cleared_registers $sync $flop] cleared data_loads
  if {![dict size $cleared]} {
    stop "$sync clears no register"
  }
  dict set registers $sync $cleared
  say "Reset $sync: [dict size $cleared] registers, $data_loads other loads take it as data"
}

# Time every endpoint of a path query
# Returns a dict of endpoint pin to its worst setup slack in ns.
proc endpoint_slacks {args} {
  if {[catch {find_timing_paths {*}$args -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint} paths]} {
    stop "path query failed: $paths"
  }
  set slacks [dict create]
  foreach path $paths {
    set endpoint [plain [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  return $slacks
}

proc instance_of {pin} {
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

proc pin_of {pin} {
  return [string range $pin [expr {[string last / $pin] + 1}] end]
}

# Endpoints that the reset reaches as data
# With clear arcs off, a timed path from the synchronizer to an endpoint
# passes only through logic that takes the reset beside its value.
set ::sta_preset_clear_arcs_enabled 0
set clamped [dict create]
dict for {sync grouped} $resets {
  say "Reset $sync: timing paths that take it as data"
  set reached [endpoint_slacks -from [get_cells [dict get $flops $sync]]]
  set data [dict create]
  dict for {endpoint slack} $reached {
    if {[pin_of $endpoint] ne "RESET_B"} {
      dict set data $endpoint 1
    }
  }
  dict set clamped $sync $data
  say "Reset $sync: [dict size $data] endpoints take it as data"
}

# Paths through the clear arcs
set ::sta_preset_clear_arcs_enabled 1
set unclamped_total 0
set endpoint_total 0
set summary {}
dict for {sync grouped} $resets {
  set inside [dict get $registers $sync]
  foreach other $grouped {
    set inside [dict merge $inside [dict get $registers $other]]
  }
  dict for {gate clocked} $clock_gates {
    set held [llength $clocked]
    foreach name $clocked {
      if {![dict exists $inside $name]} {
        set held 0
        break
      }
    }
    if {$held} {
      dict set inside $gate {}
    }
  }
  set outputs {}
  dict for {name inst} $inside {
    if {$inst eq {}} {
      continue
    }
    foreach iterm [output_iterms $inst] {
      lappend outputs $name/[[$iterm getMTerm] getName]
    }
  }
  say "Reset $sync: paths through the clear arcs of [llength $outputs] register outputs"
  set reached [endpoint_slacks -from [get_cells [dict get $flops $sync]] -through [get_pins $outputs]]
  if {![dict size $reached]} {
    stop "$sync: no path through a clear arc, so clear arcs are not timed"
  }

  # Class each endpoint outside the reset
  set data [dict get $clamped $sync]
  set groups [dict create]
  set counts [dict create met 0 clamped 0 {clamped by enable} 0 unclamped 0]
  dict for {endpoint slack} $reached {
    set inst [instance_of $endpoint]
    set pin [pin_of $endpoint]
    if {[dict exists $inside $inst] || $pin eq "SCD" || [dict exists $lockups $inst]} {
      continue
    }
    if {$slack >= 0} {
      set class met
    } elseif {$clamps_seen && [dict exists $data $endpoint]} {
      set class clamped
    } elseif {$clamps_seen && [dict exists $macros $inst] && [regexp {^(A_(?:BIST_)?)} $pin -> prefix]
        && $pin ne "${prefix}MEN" && [dict exists $data $inst/${prefix}MEN]} {
      set class {clamped by enable}
    } else {
      set class unclamped
    }
    dict incr counts $class
    regsub -all {\[[0-9]+\]} $endpoint {[*]} group
    set key [list $group $class]
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] count worst
      dict set groups $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
    } else {
      dict set groups $key [list 1 $slack]
    }
  }

  # Print the groups, worst first
  set rows {}
  dict for {key value} $groups {
    lappend rows [concat $key $value]
  }
  set width [expr {max(8, [tcl::mathfunc::max 0 {*}[lmap row $rows {string length [lindex $row 0]}]])}]
  say ""
  say "Reset $sync ([dict get $flops $sync])"
  say [format "  %-${width}s %6s  %-18s %9s" Endpoint Count Class "Slack ns"]
  foreach row [lsort -real -index 3 $rows] {
    lassign $row group class count worst
    say [format "  %-${width}s %6d  %-18s %9.3f" $group $count $class $worst]
  }
  set outside [tcl::mathop::+ {*}[dict values $counts]]
  incr endpoint_total $outside
  incr unclamped_total [dict get $counts unclamped]
  set line [format "Reset %s: %d endpoints outside, %d met, %d clamped, %d clamped by enable, %d unclamped" $sync $outside \
    [dict get $counts met] [dict get $counts clamped] [dict get $counts {clamped by enable}] [dict get $counts unclamped]]
  lappend summary $line
  say ""
}

# Verdict
foreach line $summary {
  say $line
}
if {!$clamps_seen} {
  say "Clamp detection is off, so every clamped endpoint counts as unclamped"
}
if {$unclamped_total} {
  say "FAIL $unclamped_total of $endpoint_total endpoints take a soft reset's clear arc unclamped"
  close $report
  exit 1
}
say "PASS $endpoint_total endpoints take a soft reset's clear arc, none unclamped"
close $report
