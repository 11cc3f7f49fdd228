# Timing model at one corner

source flow/setup.tcl

set database [environment_value RSS_IN build/flow/6_finish.odb]
set corner [environment_value RSS_CORNER slow_1p08V_125C]
set constraints [environment_value RSS_SDC constraints/rss_chip_func.sdc]
set parasitics [environment_value RSS_SPEF build/handoff/rss_chip_$corner.spef]
set output [environment_value RSS_OUT build/handoff/rss_chip_$corner.lib]

# Read this corner's libraries alone
# With several corners in one session, a generated clock's latency mixes them,
# and the fast model would get the slow clock-to-output and hide hold misses.
# The standard cells come from the flow platform's Liberty, which sign-off
# times with, rather than the kit's later revision.
set corner_liberty [dict create \
  slow_1p08V_125C [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib] \
  typ_1p20V_25C [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib] \
  fast_1p32V_m40C [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $corner_liberty $corner]} {
  error "no libraries for corner $corner"
}
foreach liberty [dict get $corner_liberty $corner] {
  read_liberty $liberty
}
read_db $database
puts "Views: $corner: read $database"

# Read back the corner's parasitics
read_spef $parasitics
report_parasitic_annotation
puts "Views: $corner: read $parasitics"

# Time the layout
set ::clock_tree_built 1
read_sdc $constraints
puts [format "Views: %s: worst setup %.3f ns, worst hold %.3f ns" $corner \
  [worst_slack -max] [worst_slack -min]]

# Write the model
write_timing_model -library_name rss_chip_$corner -cell_name rss_chip $output
puts "Views: $corner: wrote $output"
