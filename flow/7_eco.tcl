# Metal-only ECO of rss_chip

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set base_database [environment_value RSS_IN build/flow/6_finish.odb]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set eco_database [environment_value RSS_OUT build/flow/7_eco.odb]
set change_lists [environment_value RSS_ECO {}]
set parasitics [environment_value RSS_PARASITICS build/flow/eco_parasitics]
set_thread_count [environment_value RSS_THREADS 8]
set report_stem [file rootname $eco_database]
set started [clock seconds]

proc refuse {message} {
  puts "ECO: refused: $message"
  exit 1
}

if {[llength $change_lists] == 0} {
  refuse "no change list given in RSS_ECO"
}
foreach path $change_lists {
  if {![file readable $path] || [file extension $path] ni {.eco .tcl}} {
    refuse "$path is not a readable .eco or .tcl change list"
  }
}

# Read every mode at both corners
define_corners slow fast
foreach liberty $slow_liberty {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty {
  read_liberty -corner fast $liberty
}
read_db $base_database
set ::clock_tree_built 1
foreach mode {func shift bist} {
  read_sdc -mode $mode [regsub {func\.sdc$} $constraints $mode.sdc]
  define_scene ${mode}_slow -mode $mode -liberty $slow_liberty
  define_scene ${mode}_fast -mode $mode -liberty $fast_liberty
}
set_corner_wire_rc
set block [ord::get_db_block]

# Find objects by their report names
# Change lists name objects as the timing reports print them, while the
# database keeps the hierarchy dividers and bus brackets of flat names escaped.
proc database_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc report_name {name} {
  return [string map {\\/ / \\[ [ \\] ]} $name]
}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    set inst [$::block findInst [database_name $name]]
  }
  if {$inst eq "NULL"} {
    return ""
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    set net [$::block findNet [database_name $name]]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

proc net_name {net} {
  if {$net eq "" || $net eq "NULL"} {
    return "no net"
  }
  return [report_name [$net getName]]
}

proc pin_name {iterm} {
  return "[report_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Recognize spares
# A spare is named spare_<cluster>_<kind>_<index>, and its cluster's tie
# cells spare_<cluster>_tiehi_<index> and spare_<cluster>_tielo_<index>. A
# spare is free while every signal input is on a tie net of its cluster
# (spare_<cluster>_high_<index> or spare_<cluster>_low_<index>) and no output
# reaches another pin.
proc spare_cluster {inst} {
  if {[regexp {^spare_(.+)_([a-z][a-z0-9]*)_[0-9]+$} [$inst getName] -> cluster kind] && $kind ni {tiehi tielo}} {
    return $cluster
  }
  return ""
}

proc spare_use {inst} {
  set cluster [spare_cluster $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set tie [expr {$net eq "NULL" ? "" : [$net getName]}]
      set prefix spare_${cluster}_
      if {[string first $prefix $tie] != 0 || ![regexp {^(low|high)(_[0-9]+)?$} [string range $tie [string length $prefix] end]]} {
        return "[[$iterm getMTerm] getName] is on [net_name $net]"
      }
    } elseif {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      return "[[$iterm getMTerm] getName] drives [net_name $net]"
    }
  }
  return ""
}

proc driver_count {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Keep the base's cells, connections and wires
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc connection_snapshot {} {
  set snapshot {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        dict set snapshot $iterm [$iterm getNet]
      }
    }
  }
  return $snapshot
}

proc wire_snapshot {} {
  set snapshot {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set snapshot [$net getName] [list [$wire getLength] [$wire length] [$wire count]]
    }
  }
  return $snapshot
}

proc check_placement_against {base stage} {
  set changes {}
  set now [placement_snapshot]
  dict for {name place} $now {
    if {![dict exists $base $name]} {
      lappend changes "[report_name $name] added"
    } elseif {$place ne [dict get $base $name]} {
      lappend changes "[report_name $name] from [dict get $base $name] to $place"
    }
  }
  dict for {name place} $base {
    if {![dict exists $now $name]} {
      lappend changes "[report_name $name] removed"
    }
  }
  if {[llength $changes] > 0} {
    foreach change [lrange $changes 0 19] {
      puts "ECO: $stage: $change"
    }
    refuse "[llength $changes] instances moved, resized, added or removed $stage, and a metal-only ECO keeps every cell"
  }
  puts "ECO: $stage: all [dict size $now] instances in their base place"
}

set base_placement [placement_snapshot]
set base_connections [connection_snapshot]
set base_wires [wire_snapshot]
puts "ECO: base $base_database, [dict size $base_placement] instances"

# Read the change lists
# Each line is checked against the base before anything is edited. Database
# edits in a .tcl list are checked with the rest once all lists are applied.
set edits {}
set created {}
set claims {}
set spares {}
set edited_at {}
foreach path $change_lists {
  if {[file extension $path] eq ".tcl"} {
    lappend edits [list source $path {} $path]
    continue
  }
  set stream [open $path]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set where $path:$number
    regsub {#.*$} $line {} line
    if {[string trim $line] eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set action [lindex $words 0]
    switch -- $action {
      net {
        if {[llength $words] != 2} {
          refuse "$where: expected: net NAME"
        }
        set name [lindex $words 1]
        if {[find_net $name] ne "" || [dict exists $created $name]} {
          refuse "$where: net $name already exists"
        }
        dict set created $name $where
        lappend edits [list net {} $name $where]
      }
      connect -
      disconnect {
        if {($action eq "connect" && [llength $words] != 3) || ($action eq "disconnect" && [llength $words] != 2)} {
          refuse "$where: expected: connect INSTANCE/PIN NET, or disconnect INSTANCE/PIN"
        }
        set pin [lindex $words 1]
        set slash [string last / $pin]
        set inst [find_instance [string range $pin 0 [expr {$slash - 1}]]]
        if {$slash < 1 || $inst eq ""} {
          refuse "$where: no such instance in $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getSigType] in {POWER GROUND}} {
          refuse "$where: no such signal pin $pin"
        }
        if {$action eq "connect"} {
          set name [lindex $words 2]
          if {[find_net $name] eq "" && ![dict exists $created $name]} {
            refuse "$where: no such net $name"
          }
        } else {
          set name ""
        }
        if {[spare_cluster $inst] ne ""} {
          set use [spare_use $inst]
          if {$use ne ""} {
            refuse "$where: spare [$inst getName] is already used in the base: $use"
          }
          set spare [$inst getName]
          if {[dict exists $spares $spare] && [dict get $spares $spare] ne $path} {
            refuse "$where: spare $spare is already used by [dict get $spares $spare]"
          }
          dict set spares $spare $path
          set key [pin_name $iterm]
          if {$action eq "connect" && [dict exists $claims $key] && [lindex [dict get $claims $key] 1] ne ""} {
            refuse "$where: spare pin $key is already used by [lindex [dict get $claims $key] 0], on [lindex [dict get $claims $key] 1]"
          }
          dict set claims $key [list $where $name]
        } elseif {![$iterm isInputSignal]} {
          refuse "$where: [report_name [$inst getName]] is not a spare, and only its load pins may move to a spare's output"
        }
        lappend edits [list $action $iterm $name $where]
        dict set edited_at $iterm "$where: "
      }
      resize {
        refuse "$where: resize changes a cell, and this ECO may change only metal and vias"
      }
      default {
        refuse "$where: unknown change '$action'; expected net, connect, disconnect or resize"
      }
    }
  }
  close $stream
}

# Time the base
# The base's parasitics are read for each corner as sign-off extracts them.
# A scene times a SPEF only if it names it, so the base is timed in scenes of
# its own, and the main scenes are left to the extraction of the ECO.
proc report_scenes {stage {suffix ""}} {
  foreach mode {func shift bist} {
    foreach corner {slow fast} {
      set line "$stage: ${mode}_$corner"
      foreach delay {max min} word {setup hold} {
        set worst 1e9
        foreach end [find_timing_paths -scenes ${mode}_$corner$suffix -path_delay $delay -group_path_count 1] {
          set worst [expr {min($worst, [get_property $end slack])}]
        }
        append line [format " %s %.3f ns" $word $worst]
      }
      puts $line
    }
  }
}

foreach corner {slow fast} {
  set spef [glob -nocomplain $parasitics/${corner}_*.spef]
  if {[llength $spef] != 1} {
    refuse "expected one parasitics file $parasitics/${corner}_*.spef, found [llength $spef]"
  }
  read_spef -name base_$corner [lindex $spef 0]
  foreach mode {func shift bist} {
    define_scene ${mode}_${corner}_base -mode $mode -liberty [set ${corner}_liberty] -spef base_$corner
  }
}
report_scenes "ECO before" _base

# Extract the base with the router's rules
# The layout after the ECO is timed on this extraction, which differs from
# sign-off's on the pad nets, so the base is timed on it as well.
extract_corner_parasitics $report_stem
report_scenes "ECO before, extracted"

# Make the edits
# Spares and their tie nets are dont_touch, which the database enforces on
# every connection, so each is released for its edit and held again after it.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
global_route -start_incremental
foreach edit $edits {
  lassign $edit action target name where
  switch -- $action {
    net {
      odb::dbNet_create $block $name
      puts "ECO: $where: new net $name"
    }
    source {
      puts "ECO: $where: sourcing database edits"
      source $where
    }
    default {
      set old [$target getNet]
      set net [expr {$action eq "connect" ? [find_net $name] : "NULL"}]
      set held {}
      foreach object [list [$target getInst] $old $net] {
        if {$object ne "NULL"} {
          lappend held $object [$object isDoNotTouch]
          $object setDoNotTouch 0
        }
      }
      if {$action eq "connect"} {
        $target connect $net
        puts "ECO: $where: [pin_name $target] from [net_name $old] to [net_name $net]"
      } else {
        $target disconnect
        puts "ECO: $where: [pin_name $target] off [net_name $old]"
      }
      foreach {object state} $held {
        $object setDoNotTouch $state
      }
    }
  }
}

# Hold the edits to the rules
# Every pin that changed net is a spare's, or a load that now hangs on a net
# driven by exactly one spare output. No signal input is left open.
set touched {}
set changed 0
dict for {iterm base_net} $base_connections {
  set net [$iterm getNet]
  if {$net eq $base_net} {
    continue
  }
  incr changed
  set inst [$iterm getInst]
  set pin [expr {[dict exists $edited_at $iterm] ? [dict get $edited_at $iterm] : ""}][pin_name $iterm]
  if {[$iterm isInputSignal] && $net eq "NULL"} {
    refuse "$pin is left open"
  }
  if {[spare_cluster $inst] eq ""} {
    if {![$iterm isInputSignal]} {
      refuse "$pin: [report_name [$inst getName]] is not a spare, and only its load pins may move to a spare's output"
    }
    set spare_driven 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [spare_cluster [$driver getInst]] ne ""} {
        set spare_driven 1
      }
    }
    if {!$spare_driven || [driver_count $net] != 1} {
      refuse "$pin: [report_name [$inst getName]] is not a spare, and [net_name $net] is not driven by one spare output alone"
    }
  }
  foreach side [list $base_net $net] {
    if {$side ne "NULL"} {
      dict set touched [$side getName] $side
    }
  }
}
foreach name [dict keys $created] {
  set net [find_net $name]
  if {[$net getITermCount] == 0} {
    refuse "[dict get $created $name]: net $name connects nothing"
  }
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[driver_count $net] > 1} {
    refuse "[net_name $net] would have [driver_count $net] drivers"
  }
}
puts "ECO: $changed pins changed net, [dict size $touched] nets touched"
check_placement_against $base_placement "after the edits"

# Route the touched nets again
# Their old wires are destroyed, so the router starts them afresh from the
# incremental global routes. Should the router cure an antenna with a diode,
# the placement check below refuses the result.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_stem.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
global_connect
check_placement_against $base_placement "after routing"

# Count the rerouted nets
set rerouted 0
set disturbed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? {} : [list [$wire getLength] [$wire length] [$wire count]]}]
  set before [expr {[dict exists $base_wires [$net getName]] ? [dict get $base_wires [$net getName]] : {}}]
  if {$now ne $before} {
    incr rerouted
    if {![dict exists $touched [$net getName]]} {
      incr disturbed
    }
  }
}
set report [open $report_stem.drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $report_stem.antenna.rpt]
puts "ECO: $rerouted nets rerouted, $disturbed of them untouched by the edits"
puts "ECO: $violations router violations, $antennas antenna violations"

# Write the layout
write_db $eco_database
write_def $report_stem.def
write_verilog $report_stem.v
puts "ECO: wrote $eco_database, $report_stem.def and $report_stem.v"
if {$violations > 0} {
  puts "ECO: detailed routing left $violations violations; see $report_stem.drc.rpt"
  exit 1
}

# Time the extracted layout
extract_corner_parasitics $report_stem
report_scenes "ECO after"
report_checks -path_delay max -scenes {func_slow shift_slow bist_slow} -group_path_count 20 -sort_by_slack -format end > $report_stem.timing.rpt
report_checks -path_delay min -scenes {func_fast shift_fast bist_fast func_slow} -group_path_count 20 -sort_by_slack -format end >> $report_stem.timing.rpt
puts "ECO: timing in $report_stem.timing.rpt"
puts "ECO: done in [expr {[clock seconds] - $started}] s"
