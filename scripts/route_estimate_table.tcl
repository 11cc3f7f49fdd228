# Global-route estimate against extraction

source [file join [file dirname [info script]] .. flow setup.tcl]

set database [environment_value RSS_IN build/flow/6_finish.odb]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set signoff_table [environment_value RSS_SIGNOFF build/signoff/rss_chip_133/timing/func/slow_1p08V_125C/sta.tsv]
set path_count [environment_value RSS_PATH_COUNT 5]
set output [environment_value RSS_OUT build/checks/route_estimate/paths]
set estimate_values [environment_value RSS_ESTIMATE_VALUES routed]
set global_route [environment_value RSS_GLOBAL_ROUTE stored]
set_thread_count [environment_value RSS_THREADS 4]
file mkdir [file dirname $output]

# Pick sign-off's worst group buffer to merge paths
# One path for each endpoint, the worst first. With RSS_SIGNOFF set to
# extraction, the paths are picked on the extraction of the layout instead,
# for a layout that sign-off has not seen.
set worst {}
if {$signoff_table ne "extraction"} {
  set stream [open $signoff_table]
  while {[gets $stream line] >= 0} {
    if {![string match "slack\tmax\tsetup\t*" $line]} {
      continue
    }
    lassign [split $line \t] - - - - slack endpoint startpoint
    if {[string match u_core/u_group_buffer/* $startpoint] && [string match u_core/u_merge/* $endpoint]} {
      lappend worst [list $slack $startpoint $endpoint]
    }
  }
  close $stream
  set worst [lrange [lsort -real -index 0 $worst] 0 [expr {$path_count - 1}]]
  if {[llength $worst] < $path_count} {
    error "$signoff_table: [llength $worst] group buffer to merge setup paths, $path_count asked"
  }
  puts "Estimate table: [llength $worst] paths from $signoff_table"
}

# Read the layout in the functional mode at the slow corner
define_corners slow fast
foreach liberty $slow_liberty {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty {
  read_liberty -corner fast $liberty
}
read_db $database
set ::clock_tree_built 1
read_sdc -mode func $constraints
set_corner_wire_rc

# Time one path stage by stage
# The path starts at the register's output, whose arrival holds the launch
# clock and the register's own delay. A stage is a driver pin with the cell
# delay into it and the wire delay to the next pin of the path. Each pin's
# edge is read from the report, so that a path can be timed again through
# the same pins and edges.
proc path_stages {scene startpoint endpoint edges} {
  set arguments [list -scenes $scene -path_delay max -from [get_cells [file dirname $startpoint]] -to [get_pins $endpoint]]
  foreach {pin edge} $edges {
    lappend arguments [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [get_pins $pin]
  }
  set found [find_timing_paths {*}$arguments]
  if {[llength $found] == 0} {
    error "no path $startpoint -> $endpoint"
  }
  set path [lindex $found 0]
  redirect_string_begin
  report_checks {*}$arguments -format full -fields input_pin -digits 4
  set report [redirect_string_end]
  set edge_of [dict create]
  foreach line [split $report \n] {
    if {[regexp {\s([\^v])\s+(\S+)\s+\(\S+\)\s*$} $line -> edge pin] && ![dict exists $edge_of $pin]} {
      dict set edge_of $pin $edge
    }
  }
  set points {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {![dict exists $edge_of $pin]} {
      error "the report of $startpoint -> $endpoint gives no edge at $pin"
    }
    lappend points [list $pin [get_property $point arrival] [dict get $edge_of $pin]]
  }
  if {[file dirname [lindex $points 0 0]] ne [file dirname $startpoint] || [lindex $points end 0] ne $endpoint} {
    error "path $startpoint -> $endpoint runs from [lindex $points 0 0] to [lindex $points end 0]"
  }
  set stages {}
  for {set index 0} {$index < [llength $points] - 1} {incr index 2} {
    lassign [lindex $points $index] driver driver_arrival edge
    lassign [lindex $points [expr {$index + 1}]] load load_arrival
    set cell 0.0
    if {$index > 0} {
      set cell [expr {$driver_arrival - [lindex $points [expr {$index - 1}] 1]}]
    }
    set net [get_full_name [get_nets -of_objects [get_pins $driver]]]
    set master [get_property [get_cells -of_objects [get_pins $driver]] ref_name]
    lappend stages [dict create net $net driver $driver edge $edge load $load master $master \
      cell $cell wire [expr {$load_arrival - $driver_arrival}]]
  }
  return [dict create slack [get_property $path slack] required [get_property $path required] \
    launch [lindex $points 0 1] arrival [lindex $points end 1] stages $stages]
}

# Read nets from a SPEF file
# Gives each net's total capacitance in pF, its driver and its resistors,
# with every node named as the timer names its pin.
proc spef_nets {file nets} {
  set wanted [dict create]
  foreach net $nets {
    dict set wanted $net 1
  }
  set names [dict create]
  set result [dict create]
  set scale 1.0
  set section header
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {$section eq "header"} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} {
        set scale $unit
      } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
        dict set names "*$index" [string map {\\ ""} $name]
      }
    }
    if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key total]} {
      set net [spef_node_name $key $names]
      set section [expr {[dict exists $wanted $net] ? "net" : "skip"}]
      set record [dict create capacitance [expr {$total * $scale}] driver "" edges {}]
      set part ""
    } elseif {$section ne "net"} {
      continue
    } elseif {[regexp {^\*(CONN|CAP|RES)} $line -> part]} {
      continue
    } elseif {[string match {\*END*} $line]} {
      dict set result $net $record
      set section skip
    } elseif {$part eq "CONN" && [regexp {^\*[IP]\s+(\S+)\s+O} $line -> node]} {
      dict set record driver [spef_node_name $node $names]
    } elseif {$part eq "RES" && [llength $line] == 4} {
      lassign $line - first second ohms
      dict lappend record edges [list [spef_node_name $first $names] [spef_node_name $second $names] $ohms]
    }
  }
  close $stream
  foreach net $nets {
    if {![dict exists $result $net]} {
      error "$file: no net $net"
    }
  }
  return $result
}

# Name a SPEF node as the timer names its pin
proc spef_node_name {node names} {
  if {[regexp {^(\*\d+)(:.*)?$} $node -> key rest] && [dict exists $names $key]} {
    set node "[dict get $names $key]$rest"
  }
  return [string map {: / \\ ""} $node]
}

# Resistance from the driver to one load
proc spef_resistance {record load} {
  set adjacent [dict create]
  foreach edge [dict get $record edges] {
    lassign $edge first second ohms
    dict lappend adjacent $first [list $second $ohms]
    dict lappend adjacent $second [list $first $ohms]
  }
  set driver [dict get $record driver]
  set distance [dict create $driver 0.0]
  set queue [list $driver]
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![dict exists $adjacent $node]} {
      continue
    }
    foreach next [dict get $adjacent $node] {
      lassign $next other ohms
      set reach [expr {[dict get $distance $node] + $ohms}]
      if {![dict exists $distance $other] || $reach < [dict get $distance $other] - 1e-9} {
        dict set distance $other $reach
        lappend queue $other
      }
    }
  }
  if {![dict exists $distance $load]} {
    error "no resistance path from $driver to $load"
  }
  return [dict get $distance $load]
}

# Measure the routes of nets
# One dictionary a net: length, vias and length by layer in um, of the
# global routes (grt) or the detailed wires (drt).
proc route_lengths {nets file kind} {
  report_wire_length -net $nets [expr {$kind eq "grt" ? "-global_route" : "-detailed_route"}] -verbose -file $file
  set stream [open $file]
  gets $stream header
  set columns [split [string trim $header] " "]
  set result [dict create]
  while {[gets $stream line] >= 0} {
    set words [split [string trim $line] " "]
    if {[llength $words] != [llength $columns] || [lindex $words 0] ne "$kind:"} {
      continue
    }
    set record [dict create]
    foreach column [lrange $columns 2 end] value [lrange $words 2 end] {
      dict set record $column $value
    }
    dict set result [string map {\\ ""} [lindex $words 1]] $record
  }
  close $stream
  foreach net $nets {
    if {![dict exists $result $net]} {
      error "$file: no $kind length of $net"
    }
  }
  return $result
}

# Time on the extraction
extract_corner_parasitics $output func
if {$signoff_table eq "extraction"} {
  set ends [find_timing_paths -scenes func_slow -path_delay max -from [get_cells u_core/u_group_buffer/*] \
    -to [get_cells u_core/u_merge/*] -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    lappend worst [list - [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  if {[llength $worst] < $path_count} {
    error "[llength $worst] group buffer to merge setup paths on the extraction, $path_count asked"
  }
  puts "Estimate table: [llength $worst] paths picked on the extraction"
}
set extracted [dict create]
set nets {}
foreach path $worst {
  lassign $path slack startpoint endpoint
  set timing [path_stages func_slow $startpoint $endpoint {}]
  dict set timing signoff $slack
  dict set extracted $endpoint $timing
  foreach stage [dict get $timing stages] {
    if {[dict get $stage net] ni $nets} {
      lappend nets [dict get $stage net]
    }
  }
  puts [format "Estimate table: extraction %.3f ns, sign-off %s ns, %d stages, %s" \
    [dict get $timing slack] $slack [llength [dict get $timing stages]] $endpoint]
}
set extracted_nets [spef_nets $output.slow.spef $nets]
set routes [dict create drt [route_lengths $nets $output.detailed.txt drt]]

# Fit capacitance per layer over every routed signal net
# Each net's nominal extracted capacitance against its detailed length by
# layer, by least squares through the origin: once over every net, as the
# routing stage's values were fitted, and once over the nets of at least
# RSS_LONG_LENGTH um, each weighted by its length. Each length band then
# gives its nets' summed extraction over their summed fit.
set long_length [environment_value RSS_LONG_LENGTH 200]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set slow_scale [dict get $capacitance_scales slow]
set extracted_all [dict create]
set spef_names [dict create]
set unit ""
set stream [open $output.slow.spef]
while {[gets $stream line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} {
    continue
  }
  if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
    dict set spef_names "*$index" [string map {\\ ""} $name]
  } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key total]} {
    dict set extracted_all [spef_node_name $key $spef_names] [expr {$total * $unit / $slow_scale * 1000.0}]
  }
}
close $stream
if {$unit eq "" || [dict size $extracted_all] == 0} {
  error "$output.slow.spef: no capacitance unit or no net"
}
set routed_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    lappend routed_nets [$net getName]
  }
}
report_wire_length -net $routed_nets -detailed_route -verbose -file $output.all.txt > $output.all.log
set samples {}
set stream [open $output.all.txt]
gets $stream header
set columns [split [regsub -all {\s+} [string trim $header] " "] " "]
while {[gets $stream line] >= 0} {
  set words [split [regsub -all {\s+} [string trim $line] " "] " "]
  if {[lindex $words 0] ne "drt:" || [llength $words] != [llength $columns]} {
    error "$output.all.txt: unparsed line: $line"
  }
  set record [dict create]
  foreach column [lrange $columns 2 end] value [lrange $words 2 end] {
    dict set record $column $value
  }
  set name [string map {\\ ""} [lindex $words 1]]
  if {![dict exists $extracted_all $name]} {
    error "$name is routed but not in $output.slow.spef"
  }
  lappend samples [list [dict get $record total_wl] [lmap layer $layers {dict get $record ${layer}_wl}] [dict get $extracted_all $name]]
}
close $stream
file delete $output.all.txt $output.all.log
if {[llength $samples] != [llength $routed_nets]} {
  error "[llength $samples] lengths for [llength $routed_nets] routed signal nets"
}

proc fit_values {samples weights} {
  set size 5
  set matrix {}
  for {set row 0} {$row < $size} {incr row} {
    lappend matrix [lrepeat [expr {$size + 1}] 0.0]
  }
  foreach sample $samples weight $weights {
    lassign $sample - lengths capacitance
    for {set row 0} {$row < $size} {incr row} {
      set left [lindex $lengths $row]
      if {$left == 0} {
        continue
      }
      for {set column 0} {$column < $size} {incr column} {
        lset matrix $row $column [expr {[lindex $matrix $row $column] + $weight * $left * [lindex $lengths $column]}]
      }
      lset matrix $row $size [expr {[lindex $matrix $row $size] + $weight * $left * $capacitance}]
    }
  }
  for {set pivot 0} {$pivot < $size} {incr pivot} {
    set best $pivot
    for {set row $pivot} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $pivot]) > abs([lindex $matrix $best $pivot])} {
        set best $row
      }
    }
    if {abs([lindex $matrix $best $pivot]) < 1e-9} {
      error "no net runs on Metal[expr {$pivot + 1}], so its value can't be fitted"
    }
    set swap [lindex $matrix $pivot]
    lset matrix $pivot [lindex $matrix $best]
    lset matrix $best $swap
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $pivot} {
        continue
      }
      set factor [expr {[lindex $matrix $row $pivot] / [lindex $matrix $pivot $pivot]}]
      for {set column $pivot} {$column <= $size} {incr column} {
        lset matrix $row $column [expr {[lindex $matrix $row $column] - $factor * [lindex $matrix $pivot $column]}]
      }
    }
  }
  set values {}
  for {set row 0} {$row < $size} {incr row} {
    lappend values [expr {[lindex $matrix $row $size] / [lindex $matrix $row $row]}]
  }
  return $values
}

set long_samples {}
set long_weights {}
foreach sample $samples {
  if {[lindex $sample 0] >= $long_length} {
    lappend long_samples $sample
    lappend long_weights [lindex $sample 0]
  }
}
if {[llength $long_samples] < 20} {
  error "only [llength $long_samples] nets of $long_length um or more to fit"
}
set fits [dict create \
  "routing stage" [lmap layer $layers {lindex [dict get $routed_layer_rc $layer] 1}] \
  "every net" [fit_values $samples [lrepeat [llength $samples] 1.0]] \
  "long nets" [fit_values $long_samples $long_weights]]
puts "Estimate table: capacitance fitted over [llength $samples] routed signal nets"

# Time on the global routes
# Scenes without the extraction time the estimates, one a corner. By
# RSS_ESTIMATE_VALUES they take:
#   platform      the platform's values
#   routed        the routing stage's values
#   rules         the platform's values, then the script that
#                 RSS_ESTIMATE_HOOK names, by which the router foretells
#                 the extraction from its rules
#   rules_routed  the routing stage's values, then that script
define_scene estimate_slow -mode func -liberty $slow_liberty
define_scene estimate_fast -mode func -liberty $fast_liberty
set_corner_wire_rc
if {$estimate_values in {routed rules_routed}} {
  set_global_route_rc
} elseif {$estimate_values ni {platform rules}} {
  error "RSS_ESTIMATE_VALUES must be platform, routed, rules or rules_routed, not $estimate_values"
}
if {$estimate_values in {rules rules_routed}} {
  set hook [environment_value RSS_ESTIMATE_HOOK ""]
  if {$hook eq "" || ![file exists $hook]} {
    error "RSS_ESTIMATE_VALUES=$estimate_values needs RSS_ESTIMATE_HOOK, the script that prices global routes by the extraction rules"
  }
  source $hook
  puts "Estimate table: estimates foretold by $hook"
}

# Take the layout's own global routes, those that the routing stage timed
# and repaired. With RSS_GLOBAL_ROUTE set to fresh, the detailed wires are
# removed and every net is routed again at once, because the router keeps
# the stored global routes of every net that has wires.
if {$global_route eq "fresh"} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "Estimate table: removed the detailed wires of $removed nets"
} elseif {$global_route ne "stored"} {
  error "RSS_GLOBAL_ROUTE must be stored or fresh, not $global_route"
}
set_global_routing_capacity
global_route
estimate_parasitics -global_routing -spef_file $output.global.spef
set estimated [dict create]
foreach path $worst {
  lassign $path slack startpoint endpoint
  set edges {}
  foreach stage [dict get $extracted $endpoint stages] {
    lappend edges [dict get $stage driver] [dict get $stage edge]
  }
  set timing [path_stages estimate_slow $startpoint $endpoint $edges]
  dict set estimated $endpoint $timing
  puts [format "Estimate table: estimate %.3f ns, %s" [dict get $timing slack] $endpoint]
}
set estimated_nets [spef_nets $output.global_estimate_slow.spef $nets]
set estimated_fast_nets [spef_nets $output.global_estimate_fast.spef $nets]
file delete {*}[glob $output.global_*.spef]

# Compare the corners
# The extraction's capacitance is 1.12 times nominal at the slow corner and
# 0.88 times at the fast one. An estimate whose ratio is 1.0 takes neither.
set slow_sum 0.0
set fast_sum 0.0
foreach net $nets {
  set slow_sum [expr {$slow_sum + [dict get $estimated_nets $net capacitance]}]
  set fast_sum [expr {$fast_sum + [dict get $estimated_fast_nets $net capacitance]}]
}
set corner_ratio [expr {$slow_sum / $fast_sum}]
puts [format "Estimate table: the paths' nets estimated at %.1f fF slow and %.1f fF fast, a ratio of %.3f (extraction %.3f)" \
  [expr {$slow_sum * 1000.0}] [expr {$fast_sum * 1000.0}] $corner_ratio \
  [expr {[dict get $capacitance_scales slow] / [dict get $capacitance_scales fast]}]]
dict set routes grt [route_lengths $nets $output.global.txt grt]

# Read the estimate's values per layer
# Resistance in ohm and capacitance in fF per um, and ohm per via.
redirect_string_begin
report_layer_rc -corner slow
set said [redirect_string_end]
set layer_values [dict create]
foreach line [split $said \n] {
  if {[regexp {^\s*(Metal\d)\s*\|\s*(\S+)\s*\|\s*(\S+)} $line -> layer ohms farads]} {
    dict set layer_values $layer [list [expr {$ohms * 1000.0}] [expr {$farads * 1000.0}]]
  } elseif {[regexp {^\s*(Via\d)\s*\|\s*(\S+)\s*$} $line -> layer ohms]} {
    dict set layer_values $layer [expr {$ohms * 1000.0}]
  }
}
if {![dict exists $layer_values Metal5] || ![dict exists $layer_values Via4]} {
  error "report_layer_rc gave no values for Metal5 or Via4"
}

# Work out each net's figures
# R runs from the driver to the path's load, and C is the net's total at the
# slow corner. The estimate's values on the detailed route split the
# difference between the route and the values per length.
set via_ohms [expr {([dict get $layer_values Via1] + [dict get $layer_values Via2] + [dict get $layer_values Via3] + [dict get $layer_values Via4]) / 4.0}]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set endpoints [dict keys $extracted]
set figures [dict create]
foreach endpoint $endpoints {
  set number [expr {[lsearch -exact $endpoints $endpoint] + 1}]
  foreach stage [dict get $extracted $endpoint stages] estimate [dict get $estimated $endpoint stages] {
    set net [dict get $stage net]
    if {[dict exists $figures $net]} {
      dict set figures $net paths "[dict get $figures $net paths]$number"
      continue
    }
    set record [dict create paths $number master [dict get $stage master]]
    foreach kind {grt drt} {
      dict set record $kind length [dict get $routes $kind $net total_wl]
      dict set record $kind vias [dict get $routes $kind $net #vias]
      dict set record $kind layers [lmap layer $layers {dict get $routes $kind $net ${layer}_wl}]
    }
    set ohms [expr {[dict get $record drt vias] * $via_ohms}]
    set femtofarads 0.0
    foreach layer $layers length [dict get $record drt layers] {
      lassign [dict get $layer_values $layer] layer_ohms layer_femtofarads
      set ohms [expr {$ohms + $length * $layer_ohms}]
      set femtofarads [expr {$femtofarads + $length * $layer_femtofarads}]
    }
    dict set record values_on_drt [list $ohms $femtofarads]
    foreach {kind spef_of timing} [list estimate $estimated_nets $estimate extraction $extracted_nets $stage] {
      set spef [dict get $spef_of $net]
      dict set record $kind [dict create \
        resistance [spef_resistance $spef [dict get $stage load]] \
        capacitance [expr {[dict get $spef capacitance] * 1000.0}] \
        cell [expr {[dict get $timing cell] * 1000.0}] \
        wire [expr {[dict get $timing wire] * 1000.0}]]
    }
    dict set figures $net $record
  }
}

# Write the paths
# Launch is the arrival at the start register's output, clock and register
# included; each column gives the estimate less the extraction.
set stream [open $output.txt w]
puts $stream "Global-route estimate against extraction of sign-off's worst group buffer to merge paths"
puts $stream "Layout $database, functional mode, slow corner; sign-off's slack from $signoff_table"
puts $stream "Values: $estimate_values"
puts $stream [format "Capacitance of the paths' nets, slow over fast corner: estimate %.3f, extraction %.3f" $corner_ratio \
  [expr {[dict get $capacitance_scales slow] / [dict get $capacitance_scales fast]}]]
puts $stream ""
puts $stream [format "%-4s %8s %8s %8s  %8s %8s %8s %8s  %s" path sign-off extract estimate slack launch data required endpoint]
foreach endpoint $endpoints {
  set truth [dict get $extracted $endpoint]
  set guess [dict get $estimated $endpoint]
  set differences {}
  foreach key {slack launch required} {
    dict set differences $key [expr {[dict get $guess $key] - [dict get $truth $key]}]
  }
  dict set differences data [expr {[dict get $guess arrival] - [dict get $guess launch] - [dict get $truth arrival] + [dict get $truth launch]}]
  puts $stream [format "%-4d %8s %8.3f %8.3f  %+8.3f %+8.3f %+8.3f %+8.3f  %s" [expr {[lsearch -exact $endpoints $endpoint] + 1}] \
    [expr {[dict get $truth signoff] eq "-" ? "-" : [format %.3f [dict get $truth signoff]]}] [dict get $truth slack] [dict get $guess slack] \
    [dict get $differences slack] [dict get $differences launch] [dict get $differences data] \
    [dict get $differences required] $endpoint]
}
puts $stream ""

# Write the nets
# Lengths in um by layer, Metal1 to Metal5; R in ohm, C in fF, delays in ps.
# The values column applies the estimate's values per length and via to the
# detailed route.
puts $stream [format "%-28s %-5s %-16s %7s %7s  %-24s %-24s %4s %4s  %6s %6s %6s  %6s %6s %6s  %5s %5s %5s %5s %6s" \
  net paths cell "length" "" "layers, global" "layers, detailed" vias "" R "" "" C "" "" cell "" wire "" stage]
puts $stream [format "%-28s %-5s %-16s %7s %7s  %-24s %-24s %4s %4s  %6s %6s %6s  %6s %6s %6s  %5s %5s %5s %5s %6s" \
  "" "" "" global detail "" "" glob det est values extr est values extr est extr est extr est-ext]
set totals [dict create]
foreach net [dict keys $figures] {
  set record [dict get $figures $net]
  set estimate [dict get $record estimate]
  set extraction [dict get $record extraction]
  lassign [dict get $record values_on_drt] value_ohms value_femtofarads
  set stage [expr {[dict get $estimate cell] + [dict get $estimate wire] - [dict get $extraction cell] - [dict get $extraction wire]}]
  puts $stream [format "%-28s %-5s %-16s %7.1f %7.1f  %-24s %-24s %4d %4d  %6.0f %6.0f %6.0f  %6.1f %6.1f %6.1f  %5.0f %5.0f %5.0f %5.0f %+6.0f" \
    $net [dict get $record paths] [dict get $record master] \
    [dict get $record grt length] [dict get $record drt length] \
    [join [lmap length [dict get $record grt layers] {format %.0f $length}] /] \
    [join [lmap length [dict get $record drt layers] {format %.0f $length}] /] \
    [dict get $record grt vias] [dict get $record drt vias] \
    [dict get $estimate resistance] $value_ohms [dict get $extraction resistance] \
    [dict get $estimate capacitance] $value_femtofarads [dict get $extraction capacitance] \
    [dict get $estimate cell] [dict get $extraction cell] [dict get $estimate wire] [dict get $extraction wire] $stage]
}
puts $stream ""

# Write the sums of each path
puts $stream [format "%-4s %7s %7s  %-24s %-24s %4s %4s  %6s %6s %6s  %6s %6s %6s  %5s %5s %5s %5s %6s" \
  path "length" "" "layers, global" "layers, detailed" vias "" R "" "" C "" "" cell "" wire "" stage]
foreach endpoint $endpoints {
  set number [expr {[lsearch -exact $endpoints $endpoint] + 1}]
  set sums [dict create]
  foreach key {grt_length drt_length grt_vias drt_vias estimate_resistance value_resistance extraction_resistance \
      estimate_capacitance value_capacitance extraction_capacitance estimate_cell extraction_cell estimate_wire extraction_wire} {
    dict set sums $key 0.0
  }
  set grt_layers {0 0 0 0 0}
  set drt_layers {0 0 0 0 0}
  foreach stage [dict get $extracted $endpoint stages] {
    set record [dict get $figures [dict get $stage net]]
    foreach kind {grt drt} {
      dict set sums ${kind}_length [expr {[dict get $sums ${kind}_length] + [dict get $record $kind length]}]
      dict set sums ${kind}_vias [expr {[dict get $sums ${kind}_vias] + [dict get $record $kind vias]}]
      set ${kind}_layers [lmap sum [set ${kind}_layers] length [dict get $record $kind layers] {expr {$sum + $length}}]
    }
    lassign [dict get $record values_on_drt] value_ohms value_femtofarads
    dict set sums value_resistance [expr {[dict get $sums value_resistance] + $value_ohms}]
    dict set sums value_capacitance [expr {[dict get $sums value_capacitance] + $value_femtofarads}]
    foreach kind {estimate extraction} {
      foreach figure {resistance capacitance cell wire} {
        dict set sums ${kind}_$figure [expr {[dict get $sums ${kind}_$figure] + [dict get $record $kind $figure]}]
      }
    }
  }
  set stage [expr {[dict get $sums estimate_cell] + [dict get $sums estimate_wire] - [dict get $sums extraction_cell] - [dict get $sums extraction_wire]}]
  puts $stream [format "%-4d %7.1f %7.1f  %-24s %-24s %4.0f %4.0f  %6.0f %6.0f %6.0f  %6.1f %6.1f %6.1f  %5.0f %5.0f %5.0f %5.0f %+6.0f" \
    $number [dict get $sums grt_length] [dict get $sums drt_length] \
    [join [lmap length $grt_layers {format %.0f $length}] /] [join [lmap length $drt_layers {format %.0f $length}] /] \
    [dict get $sums grt_vias] [dict get $sums drt_vias] \
    [dict get $sums estimate_resistance] [dict get $sums value_resistance] [dict get $sums extraction_resistance] \
    [dict get $sums estimate_capacitance] [dict get $sums value_capacitance] [dict get $sums extraction_capacitance] \
    [dict get $sums estimate_cell] [dict get $sums extraction_cell] [dict get $sums estimate_wire] [dict get $sums extraction_wire] $stage]
}
puts $stream ""

# Write the fit
set bands {0 20 50 100 200 400 800 1e9}
puts $stream "Capacitance per layer, nominal fF per um, on the detailed routes of [llength $samples] signal nets"
puts $stream "long nets: $long_length um or more ([llength $long_samples] nets), each weighted by its length"
puts $stream [format "%-14s  %s" values [join [lmap layer $layers {format %7s $layer}] " "]]
dict for {fit values} $fits {
  puts $stream [format "%-14s  %s" $fit [join [lmap value $values {format %7.4f $value}] " "]]
}
puts $stream ""
puts $stream "Extraction over values, by routed length"
puts $stream [format "%-12s %6s  %s" "length, um" nets [join [lmap fit [dict keys $fits] {format %14s $fit}] " "]]
for {set index 0} {$index < [llength $bands] - 1} {incr index} {
  set low [lindex $bands $index]
  set high [lindex $bands [expr {$index + 1}]]
  set count 0
  set truth 0.0
  set guesses [dict create]
  foreach fit [dict keys $fits] {
    dict set guesses $fit 0.0
  }
  foreach sample $samples {
    lassign $sample length lengths capacitance
    if {$length < $low || $length >= $high} {
      continue
    }
    incr count
    set truth [expr {$truth + $capacitance}]
    dict for {fit values} $fits {
      set sum 0.0
      foreach part $lengths value $values {
        set sum [expr {$sum + $part * $value}]
      }
      dict set guesses $fit [expr {[dict get $guesses $fit] + $sum}]
    }
  }
  set label [expr {$high > 1e8 ? "$low and up" : "$low to $high"}]
  set ratios {}
  foreach fit [dict keys $fits] {
    if {$count} {
      lappend ratios [format %14.3f [expr {$truth / [dict get $guesses $fit]}]]
    } else {
      lappend ratios [format %14s -]
    }
  }
  puts $stream [format "%-12s %6d  %s" $label $count [join $ratios " "]]
}
close $stream

# Show the table
set stream [open $output.txt]
puts -nonewline [read $stream]
close $stream
file delete $output.slow.spef $output.fast.spef
puts "Estimate table: $output.txt, [dict size $figures] nets on [llength $endpoints] paths"
