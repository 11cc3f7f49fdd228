# Stage setup

proc environment_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Locate the kit
set pdk_root [environment_value PDK_ROOT /opt/pdk]
set flow_home [environment_value FLOW_HOME /opt/orfs/flow]
set platform_dir $flow_home/platforms/ihp-sg13g2
set kit_dir $pdk_root/ihp-sg13g2/libs.ref

# Take the technology, cell and pad views from the kit's OpenROAD platform,
# because sign-off reads the DEF against exactly these files.
set technology_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]

# Time with the views that sign-off reads
# The platform's standard-cell Liberty differs from the kit's later copy in
# its delay tables, and sign-off and the hand-off views read the platform's,
# so every estimate and repair reads it too. Pads and SRAMs come from the kit.
set slow_liberty [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]

set fast_liberty [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]

set wire_rc_script $platform_dir/setRC.tcl

# Wire parasitics by corner
# Sign-off extracts one nominal model and scales every capacitance by 1.12 at
# the slow corner and by 0.88 at the fast one. Estimates and the flow's own
# extraction take the same scales, so that repair sees the wires that
# sign-off times.
set capacitance_scales {slow 1.12 fast 0.88}

# Scenes of a corner
# The router keeps estimate values by scene, and a scene defined after them
# does not take its corner's values. Values are therefore given to the
# corner and to every scene of it defined so far (name ending in _slow or
# _fast); given to the corner alone, they never reach a timed scene.
proc corner_scenes {corner} {
  set scenes [list $corner]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    if {[string match *_$corner $name] && $name ni $scenes} {
      lappend scenes $name
    }
  }
  return $scenes
}

# Estimates
# The platform's values, each corner's capacitance scaled. The platform gives
# Metal1 a capacitance of nearly zero, so wires that the router lays on Metal1
# would be missed by every estimate and repair: Metal1 is priced like Metal2.
# With no corners named, the session's one corner takes the slow scale.
proc set_corner_wire_rc {{corners {slow fast}}} {
  set stream [open $::wire_rc_script]
  set lines [split [read $stream] \n]
  close $stream
  set commands {}
  set metal2 ""
  foreach line $lines {
    set line [string trim $line]
    if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [split [regsub -all {\s+} $line " "] " "]
    if {[lindex $words 1] eq "-layer" && [lindex $words 2] eq "Metal2"} {
      set metal2 [lindex $words [expr {[lsearch -exact $words -capacitance] + 1}]]
    }
    lappend commands $words
  }
  if {$metal2 eq "" || [llength $commands] < 10} {
    error "$::wire_rc_script: expected the platform's layer and wire values"
  }
  set sessions [expr {[llength $corners] ? $corners : {{}}}]
  foreach corner $sessions {
    set scale [dict get $::capacitance_scales [expr {$corner eq "" ? "slow" : $corner}]]
    foreach words $commands {
      set index [lsearch -exact $words -capacitance]
      if {[lindex $words 1] eq "-layer" && [lindex $words 2] eq "Metal1"} {
        set words [lreplace $words $index+1 $index+1 $metal2]
      }
      if {$index >= 0} {
        set value [expr {[lindex $words $index+1] * $scale}]
        set words [lreplace $words $index+1 $index+1 $value]
      }
      if {$corner eq ""} {
        {*}$words
        continue
      }
      foreach scene [corner_scenes $corner] {
        {*}$words -corner $scene
      }
    }
  }
  puts "Wire RC: platform values, capacitance scaled [join [lmap corner $sessions {format {%s %s} [expr {$corner eq "" ? "session" : $corner}] [dict get $::capacitance_scales [expr {$corner eq "" ? "slow" : $corner}]]}] {, }]"
}

# Estimates of global routes
# The platform's values read the group buffer to merge paths up to 0.4 ns
# more kindly than the extraction. They give Metal5 two thirds of its
# extracted capacitance and a via a tenth of its 20 ohm, and long routes
# change layer at nearly every gcell. Global routes are priced instead with
# OpenROAD's extraction of the routed layout: metal resistance from the
# extraction rules, via resistance from the technology LEF, and capacitance
# per layer fitted over every signal net (scripts/route_estimate_table.tcl
# prints the fit). Capacitance takes each corner's scale.
set routed_layer_rc {
  Metal1 {0.689 0.170}
  Metal2 {0.440 0.161}
  Metal3 {0.440 0.171}
  Metal4 {0.440 0.143}
  Metal5 {0.440 0.122}
}
set routed_via_resistance 20.0
proc set_global_route_rc {{corners {slow fast}}} {
  foreach corner $corners {
    set scale [dict get $::capacitance_scales $corner]
    foreach scene [corner_scenes $corner] {
      dict for {layer values} $::routed_layer_rc {
        lassign $values ohms femtofarads
        set_layer_rc -layer $layer -resistance [expr {$ohms / 1000.0}] -capacitance [expr {$femtofarads * $scale / 1000.0}] -corner $scene
      }
      foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance [expr {$::routed_via_resistance / 1000.0}] -corner $scene
      }
    }
  }
  puts "Wire RC: global routes priced by the extraction, capacitance scaled [join [lmap corner $corners {format {%s %s} $corner [dict get $::capacitance_scales $corner]}] {, }]"
}

# Global routing layers and capacity
# The channels take the usual capacity cuts, most on Metal2 and Metal3 where
# pin access crowds the detailed router. The gaps beside the SRAM rows carry
# every vertical route between channels, and the strip between the monitor
# corner and row 5 every route east of it, so both keep their full capacity.
proc set_global_routing_capacity {} {
  set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set macro_halo 10.0
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rows [list [expr {[$box yMin] / $dbu - $macro_halo}] [expr {[$box yMax] / $dbu + $macro_halo}]]
    }
  }
  set channel_bottom [expr {[$core yMin] / $dbu}]
  set channels {}
  foreach row [lsort -real -index 0 $rows] {
    lassign $row row_bottom row_top
    if {$row_bottom > $channel_bottom} {
      lappend channels [list $channel_bottom $row_bottom]
    }
    set channel_bottom [expr {max($channel_bottom, $row_top)}]
  }
  lappend channels [list $channel_bottom [expr {[$core yMax] / $dbu}]]

  set channel_west [expr {[$core xMin] / $dbu}]
  set channel_east [expr {[$core xMax] / $dbu}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]} {
      set keepout [list [expr {[$box xMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  foreach channel $channels {
    lassign $channel bottom top
    set east $channel_east
    if {[info exists keepout] && $bottom < [lindex $keepout 1]} {
      set east [lindex $keepout 0]
    }
    puts [format "Route: channel from %.1f to %.1f um, adjusted up to %.1f um" $bottom $top $east]
    foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
      set_global_routing_region_adjustment [list $channel_west $bottom $east $top] -layer $layer -adjustment $adjustment
    }
  }
}

# Extraction
# The layout is extracted once and read back at each corner with the
# corner's capacitance unit, as sign-off does. The router's own extractor
# gave long wires up to a third less resistance than OpenROAD's, which
# sign-off runs, and so read a group buffer to merge path 0.29 ns better
# than sign-off. The layout is therefore written as DEF and extracted by
# OpenROAD with scripts/write_parasitics.tcl, whose command RSS_EXTRACT_RUN
# gives. Once a net has an estimate, a file read into its scene leaves the
# estimate in place, so each mode's scenes are defined again on their
# corner's file, and a report that names a scene times the file. The old
# scenes stay timed beside them: repair sees the worse of estimate and
# extraction, and a pin's arrival property takes the worse of both, which
# is why the leaf balancing measures its arrivals in a session of its own.
set extraction_script [file normalize [file join [file dirname [info script]] .. scripts write_parasitics.tcl]]
proc extract_layout {stem} {
  set command [environment_value RSS_EXTRACT_RUN ""]
  if {$command eq ""} {
    error "RSS_EXTRACT_RUN must give the command that runs the extraction script"
  }
  write_def $stem.extract.def
  set failed [catch {exec env RSS_IN=$stem.extract.def RSS_CORNER=typ_1p20V_25C RSS_OUT=$stem.spef \
    {*}$command $::extraction_script > $stem.extract.log 2>@1} message]
  if {$failed || ![file exists $stem.spef]} {
    error "extraction of $stem.extract.def failed ($message); see $stem.extract.log"
  }
  file delete $stem.extract.def
  set stream [open $stem.spef]
  set text [read $stream]
  close $stream
  check_port_nets $stem.spef $text
  file delete $stem.spef
  return $text
}

proc write_corner_spef {stem text corner} {
  set scale [dict get $::capacitance_scales $corner]
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "$stem.spef has no C_UNIT line of 1 PF"
  }
  set stream [open $stem.$corner.spef w]
  fconfigure $stream -translation lf
  puts -nonewline $stream $text
  close $stream
  return $stem.$corner.spef
}

proc extract_corner_parasitics {stem {modes {func shift bist}}} {
  set text [extract_layout $stem]
  foreach corner [dict keys $::capacitance_scales] {
    read_spef -name extracted_$corner [write_corner_spef $stem $text $corner]
    foreach mode $modes {
      define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_liberty] -spef extracted_$corner
    }
  }
  puts "Extraction: $stem.slow.spef and $stem.fast.spef, capacitance scaled [dict get $::capacitance_scales slow] and [dict get $::capacitance_scales fast]"
}

# Port nets
# Every signal port lies on its bond pad, so its net has no routed wire, and
# its load is the pad pin's capacitance from the pad's Liberty view, as in
# sign-off. The router's own extractor counted the pin metal of the pad cell
# and the bond pad as wire, 1.62 pF on every port net. That slowed each input
# at its driver by about 1 ns and core_clk's tree by 0.9 ns, which showed in
# full on the status outputs. The extraction therefore stops when a port net
# carries more than a trace of extracted capacitance.
set port_net_limit 0.01
proc check_port_nets {spef text} {
  set net ""
  set port_nets {}
  foreach line [split $text \n] {
    if {[string match {\*D_NET *} $line]} {
      lassign [split $line " "] - net capacitance
    } elseif {$net ne "" && [string match {\*P *} $line]} {
      dict set port_nets $net $capacitance
      set net ""
    } elseif {[string match {\*END*} $line]} {
      set net ""
    }
  }
  set over {}
  dict for {net capacitance} $port_nets {
    if {![string is double -strict $capacitance]} {
      error "$spef: port net $net has no total capacitance"
    }
    if {$capacitance > $::port_net_limit} {
      set pattern "^[regsub -all {\*} $net {\\*}] (\\S+)\$"
      if {[regexp -line $pattern $text -> name]} {
        set net $name
      }
      lappend over [format "%s %.3f pF" $net $capacitance]
    }
  }
  if {[llength $over]} {
    error "$spef: [llength $over] port nets carry extracted metal over $::port_net_limit pF, for example [lindex $over 0]"
  }
  puts "Extraction: [dict size $port_nets] port nets with extracted metal, none over $::port_net_limit pF"
}

# Slack table
# One line for each endpoint of a scene, in the form that the path classes
# script reads: slack, side, kind, slack in ns, endpoint, startpoint.
proc write_slack_table {file scene side} {
  set stream [open $file w]
  set count 0
  foreach end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    if {[string match */RESET_B $endpoint]} {
      set kind [expr {$side eq "max" ? "recovery" : "removal"}]
    }
    puts $stream [join [list slack $side $kind 0 [format %.4f [get_property $end slack]] $endpoint $startpoint] \t]
    incr count
  }
  close $stream
  puts "Slack table: $file, $count endpoints of $scene"
}
