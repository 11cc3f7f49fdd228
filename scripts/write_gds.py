# GDS of the routed chip
#
# Run as: klayout -zz -r scripts/write_gds.py -rd def=DEF -rd gds=OUT

import os
import sys

import pya

pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")

# Views the layout was made with
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
]

# Drawn layouts of every cell the DEF places
gds_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x32_c2_bm_bist.gds"),
]

for path in lef_files + gds_files + [def_file for def_file in [globals().get("def")] if def_file]:
    if not os.path.isfile(path):
        print(f"GDS: missing {path}")
        sys.exit(1)

# Read the DEF with the platform's layer map
# The map file and every view are given by absolute path, because the
# technology's own entries count from the folder of the DEF.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_layout_files = gds_files
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
print(f"GDS: read {globals()['def']}, top cell {top.name}")

# Check that every placed cell has its drawn layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    print(f"GDS: {len(empty)} cells without a layout: {' '.join(empty[:10])}")
    sys.exit(1)

layout.write(gds)
print(f"GDS: wrote {gds} with {len(list(top.each_child_cell()))} cell masters")
