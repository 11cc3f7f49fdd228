# Placement checks of rss_chip

# Take the database, the mode and its constraints from the Makefile
set database $::env(RSS_IN)
set mode $::env(RSS_MODE)
set sdc_file $::env(RSS_SDC)
set netlist [expr {[info exists ::env(RSS_OUT)] ? $::env(RSS_OUT) : ""}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set problems 0

proc report_problem {what items} {
    global problems mode
    if {[llength $items] == 0} {
        puts "check_place: $mode: PASS $what"
        return
    }
    incr problems [llength $items]
    puts "check_place: $mode: FAIL $what ([llength $items])"
    foreach item [lrange $items 0 9] {
        puts "    $item"
    }
    if {[llength $items] > 10} {
        puts "    and [expr {[llength $items] - 10}] more"
    }
}

puts "check_place: $mode: $database with $sdc_file"

# Read the layout and the slow corner
read_db $database
read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
set block [ord::get_db_block]

# Read the constraints and catch names that match nothing
utl::teeStringBegin
read_sdc $sdc_file
set said [utl::teeStringEnd]
set unmatched {}
foreach line [split $said \n] {
    if {[regexp {\[WARNING (STA-\d+)\] (.*(not found|does nothing).*)} $line -> code text]} {
        lappend unmatched "$code $text"
    }
}
report_problem "constraints that match nothing" $unmatched

# Collect the setup report by heading
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set said [utl::redirectStringEnd]
set found [dict create]
set heading ""
foreach line [split $said \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> heading]} {
        dict set found $heading {}
    } elseif {$heading ne "" && [regexp {^  (\S.*)$} $line -> item]} {
        dict lappend found $heading $item
    }
}

# Keep endpoints that no clock and no delay bound reaches
# An input bounded by set_max_delay alone leaves its first register listed as
# unconstrained, and a forwarded clock's port has no output delay. Spare
# flops have their clock tied low until an ECO uses them, so they are left
# out here and counted by the layout check.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set unconstrained {}
dict for {heading items} $found {
    if {![string match "unconstrained endpoint*" $heading]} continue
    foreach name $items {
        if {$name in $clock_ports} continue
        if {[string match spare_* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set bounded 0
        foreach path [find_timing_paths -to $pin -path_delay max] {
            if {[get_property $path slack] < 1e9} {
                set bounded 1
            }
        }
        if {!$bounded} {
            lappend unconstrained $name
        }
    }
}
report_problem "unconstrained endpoints" $unconstrained

# Report registers without a clock, loops and stray generated clocks
set other {}
dict for {heading items} $found {
    if {[string match "unconstrained endpoint*" $heading]} continue
    foreach item $items {
        if {[string match spare_* $item]} continue
        lappend other "$heading: $item"
    }
}
report_problem "unclocked registers, loops and generated clocks" $other

# Check every macro
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macros $instance
    }
}
set illegal {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
        lappend illegal "$name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend illegal "$name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni {R0 MX MY R180}} {
        lappend illegal "$name is turned to [$macro getOrient]"
    }
    foreach other_macro $macros {
        if {$other_macro eq $macro || [$other_macro getName] < $name} continue
        set other_box [$other_macro getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other_macro getName]"
        }
    }
}
if {[llength $macros] != 11} {
    lappend illegal "[llength $macros] macros found, 11 expected"
}
report_problem "illegal macros" $illegal

# Check every supply pin
set loose {}
foreach instance [$block getInsts] {
    foreach terminal [$instance getITerms] {
        set kind [[$terminal getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$terminal getNet]
        if {$net eq "NULL"} {
            lappend loose "[$instance getName]/[[$terminal getMTerm] getName] has no net"
        } elseif {[$net getSigType] ne $kind} {
            lappend loose "[$instance getName]/[[$terminal getMTerm] getName] is on [$net getName]"
        }
    }
}
report_problem "unconnected supply pins" $loose

# Check the core grid
# Cells are left out, since their pins meet the rails only once detailed
# placement has put them on rows. The pin check above covers their nets.
set cut_off {}
foreach net_name {VDD VSS} {
    utl::redirectStringBegin
    set failed [catch {check_power_grid -net $net_name -floorplanning} message]
    set said [utl::redirectStringEnd]
    if {$failed} {
        set pins [regexp -all -inline -line {Unconnected instance \S+} $said]
        lappend cut_off "$net_name: $message, [llength $pins] pins cut off, first [lindex $pins 0 2]"
    }
}
report_problem "supply grid connectivity" $cut_off

# Write the placed netlist
if {$netlist ne ""} {
    write_verilog $netlist
    puts "check_place: $mode: wrote $netlist"
}

puts "check_place: $mode: $problems problems"
if {$problems > 0} {
    exit 1
}
