# Global placement of rss_chip
# Reads RSS_IN (the floorplan database) and RSS_SDC, writes RSS_OUT (a
# database, with a DEF and the reports of the same name), runs on RSS_THREADS
# threads.

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set floorplan_database [environment_value RSS_IN build/flow/2_floorplan.odb]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set placed_database [environment_value RSS_OUT build/flow/3_place.odb]
set_thread_count [environment_value RSS_THREADS 8]
set report_stem [file rootname $placed_database]

# Read the floorplan
foreach liberty $slow_liberty {
  read_liberty $liberty
}
read_db $floorplan_database
read_sdc $constraints
set_corner_wire_rc {}

# Keep repair to plain logic cells
# Pads, clock gates and bus holders are never used as repair cells, and
# sg13g2_dfrbp_2 is barred as in the kit's own flow. The drive-1 buffer is
# barred too, because repair left it driving up to 250 fF of wire on the
# worst paths.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# Place the cells
# The channels hold only about a third of their area in cells, so a density
# of 0.6 keeps related logic together without crowding the macro pins.
# RSS_PLACEMENT_HOOK names the router's own placement options, which it
# sets as placement_options.
source $::env(RSS_PLACEMENT_HOOK)
global_placement -timing_driven -routability_driven -density 0.6 {*}$placement_options

# Stitch the scan chains
# The chains follow the placement, which is not run again: a second pass
# would pull the flops along their chains.
source $flow_dir/scan_stitch.tcl

# Add the spare cells
# They come after the chains are stitched, so that no spare flop joins one.
set spare_list_file $report_stem.spares
source $flow_dir/spare_cells.tcl

# Repair slew, load and fanout
# Nets of inputs under case analysis (scan_en, test_mode) are buffered too,
# so that scan_en gets its own tree.
# Long wires get a buffer and no net keeps more than half the slew limit,
# so that no weak driver is left on a long wire for timing repair to find.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 50 -max_wire_length 500

# Legalize the cells
# Global placement leaves cells overlapping each other and the edges of the
# blockages, the monitor corner among them.
detailed_placement

# Report the placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $report_stem.paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report_stem.paths.rpt
puts "Place: worst paths in $report_stem.paths.rpt"

write_db $placed_database
puts "Place: wrote $placed_database"
write_def $report_stem.def

# Estimate the routing overflow
global_route -allow_congestion -verbose -congestion_report_file $report_stem.congestion.rpt
