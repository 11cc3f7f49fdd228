# Synthesis of rss_chip

lassign $argv file_list sdc_file out_dir
set top rss_chip
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $out_dir

set_thread_count $threads
set_flatten_separator /

# Read the slow corner
# Cells are timed with the platform's Liberty, which sign-off reads too.
puts "synth: reading the slow-corner libraries"
read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Take wires from the process, not the wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# Keep pads out of the logic
# Input pads would otherwise be picked as buffers.
set_dont_use {sg13g2_IOPad*}

# Keep every register of the RTL
# Registers that are constant or equal from reset on would otherwise be merged or dropped,
# and the sign-off RTL comparison pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate only the clocks that the RTL gates
set_clock_gating -off

# Read the design
set sources {}
set includes {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match +incdir+* $line]} {
        lappend includes [string range $line 8 end]
    } else {
        lappend sources $line
    }
}
close $list
puts "synth: reading [llength $sources] source files"
foreach folder $includes {
    read_rtl -include $folder
}
read_rtl -top $top {*}$sources
read_sdc $sdc_file

# Build the netlist
puts "synth: building $top on $threads threads"
synthesize -stages $out_dir/stages

# Write the netlist and reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
write_netlist $out_dir/$top.synth.v
puts "synth: wrote $out_dir/$top.synth.v"
