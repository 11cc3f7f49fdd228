# Madaripuro-RSS chip sign-off, shared by both speed grades

# Each grade's configuration includes this file with its own locked limits,
# and gives its design file and modes with the grade's core period.
[vars]
layout = "build/flow/6_final"
workload = "test=workload"
power_mode = "func"

[files]
synth = "build/synth/rss_chip.synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Cell views, with the pads and bond pads that the kit's set leaves out
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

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

# The tester drives every input from 8 to 12 ns after the core_clk edge, and
# strobes every output 5 ns before the next edge.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [8.0, 12.0]
output_ns = [0.0, 5.0]

[[timing.macro_pin]]
name = ["u_pad_fig_ready/pad", "u_pad_span_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_bist_*/pad"]
reason = "the 10 pF board load is above the output pads' Liberty capacitance limit, but inside their delay tables (15 pF for 16 mA, 30 pF for 30 mA)"

# Status registers clocked early
[[timing.offset]]
name = ["u_core/u_register_file/irq*", "u_core/u_bist_sequencer/done*", "u_core/u_bist_sequencer/fail*"]
reason = "irq, bist_done and bist_fail have a 0 ns output budget on core_clk and 10 pF pads that take 4.8 ns at the slow corner, so their registers are clocked about 2 ns ahead of the core registers"

# Span divider clocked early
[[timing.offset]]
name = ["u_core/u_clock_reset/span_divider*"]
reason = "the span divider makes span_clk_int, and is clocked ahead of the core registers by its clock-to-output, the span clock mux and the span tree (about 1.2 ns at the slow corner), so that the span_clk_int registers line up with the core_clk registers; in shift mode it is one more chain flop"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit for half a cycle where a scan chain passes from one clock tree to another"

# Power and IR drop
# The core supplies are fed at the block pins that the layout puts on their
# sixteen pads, so no power sources are listed. The functional workload is the
# default. The BIST case, with all eleven macros active, is the same
# configuration run with -D workload=test=bist -D power_mode=bist.
[power]
workload = "$workload"
mode = "$power_mode"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en", "test_mode"]
stage = "layout"
reason = "the scan flops and chains are put in by the layout after the floorplan, and scan_out is tied low until the chains are stitched"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["line_sync", "swath_sync"]
reason = "the line and swath syncs come from the scanner, with no clock of the chip"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_figure_port.write_gray", "u_core.u_figure_port.read_gray"]
reason = "Gray-coded pointers of the figure FIFO, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.request_toggle", "u_core.u_register_file.response_toggle"]
reason = "toggles of the SPI request and response handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.u_figure_reset_sync.sync_stage_1"]
reason = "the figure reset, synchronized on core_clk, enters the fig_clk domain through the two stages of that domain's reset synchronizer, and holds for the whole reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bucket_heads.sweep_busy_q"]
reason = "the figure port accepts words only after the bucket-head sweep, a level that holds for 512 cycles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_figure_port.fifo_data"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_read", "u_core.u_spi_slave.request_address", "u_core.u_spi_slave.request_data"]
reason = "the SPI request is held from before its toggle changes until the next request, and the register file takes it after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_file.response_data"]
reason = "the response is held from before its toggle changes, and the SPI slave loads it only once the synchronized toggle matches its request"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func", "bist"]
reason = "the SPI domain leaves reset on rst_n directly, because spi_sclk runs only during transfers, and the interface (Resets) puts the first rising edge of spi_sclk at least 50 ns after rst_n rises, longer than the one core period that bounds rst_n's path to the SPI registers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts at once and is released on each domain's clock by its reset synchronizer; the soft resets reach no asynchronous pin from another clock, because they enter the core_clk synchronizers through their data path and so assert as well as release at an edge of the clock of the logic that they clear"

# Faults that the bench must catch
[[fault]]
patch = "tests/cases/events_clear_beats_set.patch"
fails = "bench:run/test=same_cycle"

[[fault]]
patch = "tests/cases/read_one_cycle_late.patch"
fails = "bench:run/test=same_cycle"

[[fault]]
patch = "tests/cases/bist_start_in_last_cycle.patch"
fails = "bench:run/test=bist_edges"

[[fault]]
patch = "tests/cases/sweep_hidden_in_reset.patch"
fails = "bench:run/test=bist_edges"

[[fault]]
patch = "tests/cases/bist_down_elements_from_zero.patch"
fails = "bench:run/test=bist"
