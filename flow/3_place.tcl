# Global placement of rss_chip
# Reads RSS_IN (the floorplan database) and RSS_SDC, writes RSS_OUT (a
# database, with a DEF and the reports of the same name), runs on RSS_THREADS
# threads.

source [file join [file dirname [info script]] setup.tcl]

set input [environment_value RSS_IN build/flow/2_floorplan.odb]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set output [environment_value RSS_OUT build/flow/3_place.odb]
set_thread_count [environment_value RSS_THREADS 8]
set reports [file rootname $output]

# Read the floorplan
foreach liberty $slow_liberty {
  read_liberty $liberty
}
read_db $input
read_sdc $constraints
source $wire_rc_script

# Keep repair to plain logic cells
# Pads and the kit's clock gates and bus holders are never used as repair
# cells, and sg13g2_dfrbp_2 is barred as the platform does.
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Place the cells
# The channels hold only about a third of their area in cells, so a density
# of 0.6 keeps related logic together without crowding the macro pins.
global_placement -timing_driven -routability_driven -density 0.6

# Repair slew, load and fanout
# Nets of inputs under case analysis (scan_en, test_mode) are buffered too,
# so that scan_en gets its own tree.
estimate_parasitics -placement
repair_design -case_ports

# Report the placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports.paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports.paths.rpt
puts "Place: worst paths in $reports.paths.rpt"

write_db $output
write_def $reports.def

# Estimate the routing overflow
global_route -allow_congestion -verbose -congestion_report_file $reports.congestion.rpt
