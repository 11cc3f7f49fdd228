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
