# Madaripuro-RSS chip sign-off

include = "signoff/rss_chip.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/6_final"

[files]
synth = "build/synth/rss_chip.synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Pad views per corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rss_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rss_chip_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rss_chip_bist.sdc"]

# Port budgets that the specification's limits leave open
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["fig_ready"]
modes = ["func", "bist"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["irq", "bist_done", "bist_fail"]
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

# The tester drives every input and strobes every output against core_clk.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 12.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_pad_fig_ready/pad", "u_pad_span_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_bist_*/pad"]
reason = "the 10 pF board load is above the output pads' Liberty capacitance limit, but inside their delay tables (15 pF for 16 mA, 30 pF for 30 mA)"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan"]
stage = "layout"
reason = "the scan flops and chains are put in by the layout after the floorplan, and scan_out is tied low until the chains are stitched"
