Madaripuro-RSS design plan
==========================

Madaripuro-RSS is the raster-swath sorter of a laser direct-imaging head. It
takes the non-overlapping trapezoids of a swath from the host, sorts their
edges scanline by scanline, and sends 32-bit span records to the head at one
scanline per 2,048 core cycles. The chip is one flat level, ``rss_chip``, on
IHP SG13G2 in an 88-pin QFN. It holds the pad ring, the seal ring, about
31,000 standard cells and eleven single-port SRAMs, with memory BIST and eight
scan chains. What the host and the head see is specified in the interface
document (Madaripuro-RSS interface). This document describes how the chip
does it.

The core clock follows from the scanner. The line rate of 56.64 kHz times
2,048 cycles a line gives 116 MHz (8.62 ns). The span port moves one 16-bit
word per span_clk cycle (core_clk divided by two), so a line has room for
1,024 words, which is 480 spans and the end-of-line record with 100 words to
spare.

Data flow
---------

A trapezoid enters at the figure port, crosses into the core domain through an
asynchronous FIFO, and is assembled from seven words. The binner checks it
against the swath being filled, links its two edges into the bucket of its
first line in the filling band of the edge store, and copies it to the stitch
list when it reaches into the next swath.

For each scanline the bucket walker reads that line's bucket from the draining
band and streams its edges into the sorting network, which sorts them in groups
of G. The merge then folds these groups into the active edge list as the list
streams from one ping-pong side to the other. Behind the merge, the stepper
advances each edge to the next line and writes it back, and the span emitter
turns the ordered edges into span records. The span port holds the records in a
FIFO and sends them once the line's line sync has come.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Figure port
     - rss_figure_port
     - fig_clk, core_clk
     - Pad capture registers, 32-word Gray-pointer FIFO, fig_ready.
   * - Trapezoid assembler
     - rss_trapezoid_assembler
     - core_clk
     - Seven words to one 112-bit trapezoid, start-code check.
   * - Binner
     - rss_binner
     - core_clk
     - Swath checks, edge linking, stitch copies and replay.
   * - Edge store
     - rss_edge_store
     - core_clk
     - Two band slots of 1,024 edges, each two 512x64 macros.
   * - Bucket heads
     - rss_bucket_heads
     - core_clk
     - One 512x32 macro a slot, a head pointer and count a line. Sweep.
   * - Stitch list
     - rss_stitch_list
     - core_clk
     - One 512x64 macro, 256 trapezoids as a circular list.
   * - Bucket walker
     - rss_bucket_walker
     - core_clk
     - Reads and clears a bucket, follows its links.
   * - Line control
     - rss_line_control
     - core_clk
     - Syncs, line and swath counts, band slots, walk and pass start.
   * - Sorting network
     - rss_sort_network
     - core_clk
     - Batcher odd-even merge sort on G lanes.
   * - Group buffer
     - rss_group_buffer
     - core_clk
     - Up to four sorted groups of the line.
   * - Merge
     - rss_merge
     - core_clk
     - Five-way minimum of the active stream and four group heads.
   * - Active list
     - rss_active_list
     - core_clk
     - Two ping-pong sides of 1,024 edges, each two 512x64 macros.
   * - Stepper
     - rss_stepper
     - core_clk
     - Steps x, retires edges, writes the other side.
   * - Span emitter
     - rss_span_emitter
     - core_clk
     - Pairs edges into spans, joins, clips, tags, queues words.
   * - Span port
     - rss_span_port
     - core_clk, span_clk_int
     - 32-word FIFO, line release, underrun and resync rules.
   * - SPI slave
     - rss_spi_slave
     - spi_sclk
     - Mode 0 shift logic, holding register, request toggle.
   * - Register file
     - rss_register_file
     - core_clk
     - Registers, events, soft resets, BIST start.
   * - BIST sequencer
     - rss_bist_sequencer
     - core_clk
     - One March C- pass broadcast to eleven collars.
   * - BIST collar
     - rss_bist_collar
     - core_clk
     - Checkerboard words, compare, sticky fail bit.
   * - Clock and reset
     - rss_clock_reset
     - all
     - Span divider, forwarded clock, test clock muxes, resets.

The wrappers rss_sram_512x64, rss_sram_512x32, rss_clock_gate, rss_clock_mux,
rss_synchronizer and rss_reset_synchronizer hold every kit cell that the core
instantiates. Every SRAM wrapper captures the macro's read data in a register
next to the macro, because the macro's clock-to-output is 6.42 ns at the slow
corner. The same register feeds the wrapper's BIST collar.

Group width
-----------

The group width G sizes the sorting network and the group buffer, which hold
most of the chip's flip-flops. It is a parameter of rss_core, planned at 8, and
may be set to 4, 8 or 16 after the first synthesis to come nearest 31,000
cells. The new-edge limit of a line is always four groups, 4 x G edges.

Memories and word formats
-------------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organisation
   * - Edge store
     - 4 x 512x64
     - Slot s uses banks 2s and 2s + 1. Edge index i lies in bank 2s + i[0] at
       address i[9:1], so the two edges of a trapezoid are written in one
       cycle.
   * - Bucket heads
     - 2 x 512x32
     - One bank a slot, one word a line of the band.
   * - Active list
     - 4 x 512x64
     - Side A is banks 0 and 1, side B banks 2 and 3. Index bit 9 selects the
       bank.
   * - Stitch list
     - 1 x 512x64
     - Entry i at addresses 2i and 2i + 1.

Edge store entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - x on the first line, integer pixels (bit 63 is 0)
   * - 47:32
     - Slope, two's complement, 11 fraction bits
   * - 31:16
     - Last line
   * - 15
     - Side, 1 for a left edge
   * - 9:0
     - Link to the next edge of the bucket

Active edge:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:36
     - x, two's complement, 11 fraction bits
   * - 35:20
     - Slope
   * - 19:4
     - Last line
   * - 3
     - Side, 1 for a left edge

Bucket head word: bits 16:10 hold the number of edges in the bucket (up to 64
at G = 16) and bits 9:0 the index of the last edge linked, which is the head
of the list. Stitch
entry: word A is {first line, last line, x_left, x_right} and word B is
{slope_left, slope_right, swath tag, 0}.

The sort key is x, then slope, then side with a right edge first, compared as
one unsigned word {~x[27], x[26:0], ~slope[15], slope[14:0], side}. Slope
breaks ties because two edges that start at the same x keep their order on
every later line only if the one with the smaller slope comes first. At equal
x and slope the right edge of one trapezoid comes before the left edge of its
neighbour, so that abutting trapezoids close a span before the next opens and
the emitter joins them.

Eleven fraction bits are the fewest for which 512 steps keep the stepped edge
within a quarter pixel of the ideal one: a slope rounded by half an LSB drifts
512 x 2^-12 = 1/8 pixel, against 1/4 pixel with ten bits.

Scanline pipeline
-----------------

The memory units register a request before it reaches the macro, so that the
macro sees clean signals, and a request in cycle c gives data at the unit's
port in cycle c + 3. The walker therefore follows one link every three
cycles, and a full bucket of 4 x G = 32 edges takes 102 cycles. The sorting network has
one compare-exchange level per stage, six stages at G = 8.

The pass of line y streams the active list of line y (up to 1,024 edges) and
the new edges of line y through the merge at one edge a cycle. The emitter
queues at most one word a cycle, and the pass stalls while the span FIFO is
full. Because the span port drains one word every two cycles, a full line of
480 spans keeps the pass busy until its last 32 words are in the FIFO, about
1,860 cycles after its line sync.

Line control starts the walk of line y + 1 as soon as the pass of line y has
started. The group buffer holds four groups of G edges. Each group is freed
once the pass has merged its last edge, and takes the next sorted group of
line y + 1, which the merge sees only from the next pass on. The walker holds
back the edge that would complete a group while no group is free, and the
edges before it wait in the sorting network. Line control starts the pass of
line y + 1 once the pass of line y is done, the walk of line y + 1 is sorted,
and the line sync of line y has come. The pass therefore runs at most one line ahead of the port, and with 480
spans on line y it starts about 1,980 cycles after line y's sync, about 70
cycles before the sync of line y + 1, with its first words in the FIFO by
then.

Line-sync latency
~~~~~~~~~~~~~~~~~

The latency is counted from the line_sync pin to the first span word on the
span_data pins.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Synchronizer and edge detect
     - 3
   * - Line release and FIFO read
     - 2
   * - Alignment to span_clk_int and output register
     - 3
   * - Total
     - 8

The first word of a line is normally in the FIFO before its sync. A span's
word 0 is queued as soon as the span is known to be non-empty after clipping,
so neither a long joined span nor spans clipped away at the left stitch line
hold up the start of a line. The limit is 24 cycles.

Clocks
------

The periods below are those of the standard grade, rss_chip. The speed grade
runs core_clk at 7.5 ns on the same layout (see `Speed grade rss_chip_133`_).

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - core_clk
     - Pad core_clk
     - 8.62 ns, 40 ns in scan shift
     - Core logic, SRAM clocks, BIST.
   * - span_clk_int
     - Divider span_divider, defined at the output of u_span_clock_mux
     - 17.24 ns
     - Span port output registers.
   * - span_clk
     - Generated on the span_clk output port
     - 17.24 ns
     - Forwarded clock, from span_clock_forward on falling core_clk.
   * - fig_clk
     - Pad fig_clk
     - 10 ns, asynchronous
     - Figure capture and FIFO write side.
   * - spi_sclk
     - Pad spi_sclk
     - 50 ns, asynchronous
     - SPI slave.

The span port's data registers launch on the rising edge of span_clk_int. The
forward register samples the divider on the falling core_clk edge in the
middle of the span period, and the pad drives its inverse, so span_clk rises at
the pad 12.93 ns (1.5 core periods) after the data launch. Against the head's
7.0 ns setup and 1.0 ns hold this leaves 5.93 ns for the data path on setup and
3.31 ns on hold. The forwarded clock and the data use the same pad type, and
the span pads sit together around span_clk.

Every crossing between clocks is a two-register synchronizer, a Gray-coded FIFO
pointer, or data held stable under a synchronized toggle (the SPI request and
response). line_sync and swath_sync are synchronized in line control.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - core_clk
     - What runs
   * - func
     - 0
     - 0
     - 8.62 ns
     - Normal operation.
   * - shift
     - 1
     - free
     - 40 ns
     - Scan shift and capture.
   * - bist
     - 0
     - 0
     - 8.62 ns
     - March C- with A_BIST_EN held at 1.

In test_mode every register is clocked by core_clk through a test clock mux and
every reset comes from rst_n. The shift mode leaves scan_en free, so that both
shift paths and capture paths are timed. In capture the figure FIFO's write
side and the core registers that read it share core_clk, and only a timing mode
with scan_en free checks hold between them.

The scan-in pads fig_data[0] to fig_data[7] lie in the southern quarter of the
west row and the scan-out pads span_data[0] to span_data[7] in the middle of
the east row, each row with bit 0 to the south. Chain N takes the Nth of eight
slices of the core by height, counted from the south, so that no two chains
cross. It starts on the core flip-flop nearest fig_data[N], whose functional
path into the first scan data pin has only what the 5.0 ns input delay leaves
of the core period, and reaches its slice in one register-to-register step.
The slice is walked in passes along bands of four cell rows, turning at each
end, and in an odd number of passes, so that the chain ends at the east edge
near span_data[N]. A local search then takes out long steps with both ends
kept. The flip-flops of the figure, SPI and span clock trees join a chain as
one run each, between two core flip-flops, with a lockup latch at each change
of tree. A chain that holds a falling-edge flip-flop starts on it (chain 3, on
span_clock_forward), so its first scan input lies about 3 mm from its pad.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Units
   * - core_reset_n
     - rst_n, synchronized to core_clk
     - Register file, BIST sequencer, memory wrappers and collars
   * - engine_reset_n
     - core_reset_n, ENGINE_RESET, BIST hold
     - Assembler to span emitter, line control
   * - figure_reset_n
     - engine_reset_n, FIGURE_RESET
     - Figure FIFO read side, assembler
   * - fig_reset_n
     - figure_reset_n, synchronized to fig_clk
     - Figure capture and FIFO write side
   * - span_core_reset_n
     - engine_reset_n, SPAN_RESET
     - Span FIFO
   * - span_reset_n
     - span_core_reset_n, synchronized to span_clk_int
     - Span output registers
   * - spi_reset_n
     - rst_n
     - SPI holding register and request toggle
   * - spi_frame_reset_n
     - rst_n, spi_cs_n
     - SPI bit counter and shift register

rst_n asserts every reset at once, and each synchronizer releases its reset on
its own clock. A soft reset enters its synchronizer through the data path, so
it asserts as well as releases at an edge of the clock of the logic that it
clears, two edges after the request. fig_reset_n and span_reset_n follow the
core side of their port, which therefore enters reset first and leaves it
first, and fig_ready and the span pins change only at their own clock's edge.
Where logic outside a soft reset takes a value from logic inside it (the
register file's events, the BIST sequencer's sweep_busy and the binner's
trapezoid offer), the capture also takes the reset itself, so that no capture
depends on a clear-to-output arc, which the timer does not time.
The SPI domain leaves reset directly on rst_n, because spi_sclk runs only
during transfers. The memory wrappers stay on core_reset_n, so their collars
work while BIST holds the engine in reset.

``make reset-arcs`` checks on the routed layout that no capture outside a soft
reset depends on a clear arc. For each soft reset it follows the net from the
synchronizer's last stage through buffers, inverters and the test mux to the
RESET_B pins that it clears. The registers of the figure and span-core
synchronizers count as inside the engine reset, because an engine request
asserts all three at the same core_clk edge, and a clock gate counts as inside
a reset when every register that it clocks is. With clear arcs enabled, every
path from the synchronizer through a clear arc to an endpoint outside the reset
is timed at the slow corner and the grade's period. Scan data pins and lockup
latches are left out. Each endpoint must meet setup through the arc or be
clamped. An endpoint is clamped when a timed path from the synchronizer still
reaches it with clear arcs disabled, and an SRAM pin is also clamped when its
macro's enable is. The report goes to ``build/reset_arcs/GRADE/report.txt``.
The check reads the flow's own slow extraction rather than sign-off's, and it
does not check hold through the arcs. ``make reset-arcs-case`` runs it with
clamp detection off, and must fail.

Floorplan
---------

The die height is set by the east pad row, which has the most pads (20 signal
and 8 supply). The kit's pad cell is 80 x 180 um with its 70 um bond pad
outside the cell, and a 10 um I/O filler brings each place to a 90 um pitch.
The east row therefore needs 28 x 90 = 2,520 um, the two 180 um corners add
360 um, and the bond pads and a 70 um seal-ring margin add 140 um at each end:
the die is 3,160 um tall. The core starts 380 um inside the die edge (seal-ring
margin, bond pad, pad cell and a 60 um gap for the power ring) and is
2,396.52 um tall.

The core width was set by 52% starting utilization of the netlist frozen with
the RTL. The eleven macros take 1,510,361 um2 (nine 512x64 of
784.48 x 191.34 um and two 512x32 of 416.64 x 191.34 um). The frozen netlist
has 590,952 um2 of standard cells, and counting each of its 8,171 flip-flops
as the larger scan flip-flop that replaces it after the floorplan gives
709,556 um2. The core is then (1,510,361 + 709,556) / 0.52 = 4,269,071 um2,
which is 1,781.76 um wide on the 0.48 um site grid, and the die 2,542 um
wide. The north and south pad rows (17 and 10 pads) fit in that width with
room to spare, and the die is taller than wide.

The outline is frozen. The floorplan script holds these numbers, not the
rule that gave them, so that a later netlist moves neither the pads nor the
macros:

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die
     - 0, 0
     - 2,542.00, 3,160.00
     - 2,542.00 x 3,160.00
   * - Core
     - 380.16, 381.78
     - 2,161.92, 2,778.30
     - 1,781.76 x 2,396.52

The script stops if a netlist needs more than 54% of the core, counted as
above. The routed-layout check still reports the starting utilization against
52%.

The SRAMs block Metal1 to Metal4 and have every pin on one long edge, so they
are laid as horizontal strips in rows, each facing the logic channel that uses
it. Only the gaps beside and between the strips carry vertical routing, on
Metal2 and Metal4.

.. list-table::
   :header-rows: 1

   * - Band, north to south
     - Contents
     - Orientation
     - Height (um)
   * - North strip
     - SPI slave, register file, BIST sequencer under the north pads
     -
     - 251
   * - Row 1
     - Active list side A, banks 0 and 1
     - R0, pins south
     - 191
   * - Channel 1
     - Sorting network, group buffer, merge, stepper, emitter, span port
     -
     - 450
   * - Row 2
     - Active list side B, banks 2 and 3
     - MX, pins north
     - 191
   * - Channel 2
     - Logic that the placer puts there
     -
     - 100
   * - Row 3
     - Edge store slot 0, banks 0 and 1
     - R0, pins south
     - 191
   * - Channel 3
     - Figure FIFO, assembler, binner, walker, line control
     -
     - 300
   * - Row 4
     - Edge store slot 1, banks 2 and 3
     - MX, pins north
     - 191
   * - Row 5
     - Stitch list and bucket heads, back to back with row 4, 5.2 um apart
       so that the macros' n-wells keep the kit's 1.8 um spacing
     - R0, pins south
     - 191
   * - South channel
     - Bucket-head and stitch logic, clock root, reset synchronizers
     -
     - 333

A row of two 512x64 strips leaves 211 um of the core's width for gaps, shared
as 64 um at the west edge, 54 um in the middle and 93 um at the east edge.
Row 5 keeps row 4's west and middle gaps and ends 25 um short of the core's
east edge. The southeast corner of the core, 300 x 300 um, holds a hard
placement blockage and routing obstructions on Metal1 to Metal5 for the
process and temperature monitor, and row 5 sits 333 um above the core's south
edge so that its pins are reached above that corner.

Wires that cross a macro row pass through its gaps. The counts below are the
live bits of each unit port, after synthesis removes the constant ones.

.. list-table::
   :header-rows: 1

   * - Stream
     - Rows crossed
     - Wires
   * - Walker edges to the sorting network
     - 3, 2
     - 50
   * - Binner and walker to the bucket heads
     - 4, 5
     - 76
   * - Binner to the stitch list (append and replay)
     - 4, 5
     - 260
   * - BIST broadcast and fail bits
     - 1 to 5
     - 27
   * - Register settings to line control and the units
     - 1, 2, 3
     - 80

With two vertical layers at a 0.48 um pitch, a gap carries about 4 tracks a
micron, so the 211 um of a wide row offer about 880 tracks and row 5 about 780
less its power straps. Global routing at placement left one overflowing gcell
edge (run 2).

Spare cells
-----------

Spare cells let you make a logic fix after tape-out by changing metal and via
masks alone. They are added after global placement, once the scan chains are
stitched, so that none of them joins a chain, and dont-touch keeps every
repair and the filler from moving or removing them. Each cluster holds ten
spares of the kinds that the netlist already uses most, and five tie cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
   * - NAND2
     - sg13g2_nand2_1
     - 2
   * - NOR2
     - sg13g2_nor2_1
     - 2
   * - Inverter
     - sg13g2_inv_1
     - 2
   * - 2-input multiplexer
     - sg13g2_mux2_1
     - 1
   * - AND-OR-invert (2-2)
     - sg13g2_a22oi_1
     - 1
   * - Buffer, drive 4
     - sg13g2_buf_4
     - 1
   * - Scan flip-flop with reset
     - sg13g2_sdfrbpq_1
     - 1
   * - Tie high and tie low
     - sg13g2_tiehi, sg13g2_tielo
     - 1 and 4

Every input is tied low, at most six to a tie-low cell, except the flip-flop's
RESET_B, which is tied high. Outputs are left open. The clusters lie on a
180 x 150 um grid over the core: a grid point takes a cluster at the nearest
place whose two rows are free of macros, blockages (the monitor corner among
them) and a 12 um halo around them, and that has at least 100 placed cells
within 40 um, which marks a logic channel. Two more clusters go to each of
the merge, group buffer, stepper and span emitter, which hold the worst paths
and the densest logic, halfway between each unit's centre and its outermost
cells.

Names follow one pattern, spare_<cluster>_<kind>_<index>, with a grid
cluster named by its column and row (spare_x04_y07_nand2_0) and a unit
cluster by its unit (spare_merge_1_buf4_0). Tie cells are
spare_<cluster>_tielo_<index> and spare_<cluster>_tiehi_0 on nets
spare_<cluster>_low_<index> and spare_<cluster>_high_0. Placement writes the
list of every spare and tie cell beside its database, and the routed-layout
check counts the final layout against it.

A spare flip-flop's clock pin is tied low, so the tree builder never sees it
and it adds no load to a clock. An ECO that uses one moves its CLK pin from
the tie net to the nearest leaf net of the clock that clocks the logic it
joins, and its RESET_B to that logic's reset net. The leaf gains one clock
pin and a short wire, so the routed-layout check's skew bound and sign-off's
clock checks are run again on the ECO layout. A spare flip-flop stays out of
the scan chains after an ECO.

Starting utilization keeps its definition, the synthesized cells (flip-flops
at the size of their scan twins) and the macros over the core, because the
spares are added after the floorplan. With spares the base layout holds
82 clusters (74 on the grid and 8 at the units), 820 spare cells and 410 tie
cells, 15,027 um2 in all: 0.35% of the core, next to 52% starting utilization
(run 12).

Power grid
----------

The core ring (15 um) and the mesh (6 um straps at a 90 um pitch) are on
TopMetal1 (vertical) and TopMetal2 (horizontal), and the ring takes the 16 core
supply pads through the pad ring's supply bus. The mesh runs in pairs of a
VDD and a VSS strap, 4 um apart on TopMetal1 and 5 um apart on TopMetal2,
where the kit asks 5 um beside a line over 5 um wide (rule TM2.bR); the
ring's two lines keep 5 um on both layers. ``make check-wide-space``
measures the rule on the GDS. Metal1 rails run along every
cell row and reach the mesh through via stacks under each TopMetal1 strap.
Metal5 straps cross every SRAM row at a 24 um pitch to pick up the macros'
Metal4 supply pins (VDD!, VDDARRAY! and VSS!), and sparser Metal5 straps run
along the channels. No Metal5 strap crosses the southeast corner. The whole
static IR-drop budget of 3% per rail belongs to this one level, in functional
operation and during BIST, when all eleven macros are active.

Clock trees
-----------

The core_clk tree starts at the south pad and branches into each channel. The
SRAM clock pins hang on the same branches as their capture registers, so that
a read capture sees the macro's own clock. span_clk_int has a small tree at the
east end of channel 1, fig_clk one along the figure pads in the west, and
spi_sclk one in the north strip.

The registers of each clock edge are to be within 0.3 ns of each other at the
slow corner after routing, the bound that the tree builder is given. The
builder alone left the core_clk registers 0.34 ns apart once routed, in its
free branches as well as behind the clock gates. After the tree, every leaf
whose earliest register comes more than 0.16 ns ahead of the latest register
therefore gets a buffer ahead of its driver, up to three.

That balancing works on the placement estimate, which can't see how the
routes run. On this floorplan the latest leaves hang behind the group
buffer's clock gates, whose trunks run up to 1,500 um round the SRAM rows,
and the estimate misjudges single leaves by up to 0.19 ns once routed. The
routing stage therefore balances the leaves again on the extraction, in up
to three rounds after detailed routing: each leaf that starts more than
0.25 ns (derated) ahead of the latest register gets a drive-1 buffer ahead
of its driver, and the changed nets are routed and extracted again. A leaf
is passed over if its latest register would then end past the latest of
the tree (35 ps past it from the second round). The buffer's delay is
taken by the driver's size, from 0.16 ns up to 0.35 ns ahead of an inv_16,
since a drive-1 buffer is slower into a larger input. Hold is repaired
once, after the last round. The
arrivals are read in OpenROAD, on the DEF and the slow corner's extraction
alone, because the router's own session also times the scenes of its global
routes, which put some leaves up to 0.3 ns late.

Some sinks are tapped ahead of the rest on purpose:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Ahead of the core registers
     - Reason
   * - SRAM clock pins
     - 0.9 ns
     - The macro holds its inputs 1 ns after its clock, and its read gets the
       time back.
   * - span_divider
     - Its clock-to-output and the span_clk_int tree
     - The span port registers line up with the core registers.
   * - irq, bist_done and bist_fail registers
     - About 2 ns, as close to the root as the tree allows
     - Their 10 pF pads take 4.8 ns of the 0 ns output budget at the slow
       corner.

``make check-layout`` reports the insertion delay and skew of every clock at
both corners, on the layout extracted as sign-off extracts it.

Speed grade rss_chip_133
------------------------

The scanner's faster model has a line rate of 65.10 kHz, and 2,048 core
cycles a line then need a core clock of 133.3 MHz. The speed grade, signed
off as rss_chip_133, therefore runs core_clk at 7.5 ns. It is the same die as
the standard grade, with the same RTL, pads, outline, memories, modes and
clock names. Synthesis and every layout stage work at 7.5 ns, and the one
layout is signed off under the configuration of each grade, so that a die
can be used as either part.

.. list-table::
   :header-rows: 1

   * - Clock
     - Standard grade, rss_chip
     - Speed grade, rss_chip_133
   * - core_clk, functional and BIST
     - 8.62 ns (116 MHz)
     - 7.5 ns (133 MHz)
   * - core_clk, scan shift
     - 40 ns
     - 40 ns
   * - span_clk_int, span_clk
     - 17.24 ns (58 MHz)
     - 15.0 ns (66.7 MHz)
   * - fig_clk, spi_sclk
     - 10 ns, 50 ns
     - 10 ns, 50 ns
   * - Crossing and asynchronous input bound (set_max_delay)
     - 8.62 ns
     - 7.5 ns

Port budgets, uncertainties, corners, derates, cycle counts, the IR-drop
limit, the routing layers and the outline are the same in both grades. The
constraints read the core period from the environment variable
RSS_CORE_PERIOD and derive the span clocks and the crossing bounds from it.
Each grade's sign-off configuration sets the variable for every mode. The
build sets it from GRADE (133, the default, or 116), except in synthesis and
layout, which always use 7.5 ns.

Budgets at 7.5 ns
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Standard grade
     - Speed grade
   * - SRAM read, left for the capture register's setup and wire
     - 2.53 ns
     - 1.41 ns
   * - SRAM inputs, up to the macro's setup time
     - 7.47 ns
     - 6.35 ns
   * - Span data, setup side
     - 5.93 ns
     - 4.25 ns
   * - Span data, hold side
     - 3.31 ns
     - 2.75 ns
   * - Status outputs, left for clock insertion, register and wire
     - 3.57 ns
     - 2.45 ns

The SRAM clock pins are tapped 0.9 ns ahead of the core registers because the
macro needs its inputs held for 1 ns after its clock edge. The read gains that
lead. With the 5% late derate the macro's clock-to-output grows to 6.74 ns,
and the register that captures the read data gets
7.5 + 0.9 - 0.25 - 6.74 = 1.41 ns for its setup time and the wire from the
macro, which leaves about 1.1 ns. The inputs lose the lead. Address, write
data and the BIST broadcast have 7.5 - 0.9 - 0.25 = 6.35 ns from the core
register to the macro's setup time. The broadcast is not registered at the
macros and drives all eleven of them, so its critical path is the one to
row 5, about 1.8 mm south of the BIST sequencer in the north strip.

The span data launch on span_clk_int, and span_clk rises at its pad one and a
half core periods later, which is 11.25 ns in the speed grade. Against the
7.0 ns output budget the chip keeps 11.25 - 7.0 = 4.25 ns for its own path.
The next launch comes 15.0 ns after the one before, so the hold side keeps
15.0 - 11.25 - 1.0 = 2.75 ns. span_data, span_valid and span_clk leave
through the same 30 mA pad type, and the pad delay largely cancels.

Every crossing between core_clk and fig_clk or spi_sclk, and the wire from
line_sync, swath_sync and rst_n to its first register, is bounded by one core
period, which is 7.5 ns in the speed grade. The bits of a Gray-coded pointer
thus still reach the other side within one capture cycle of each other.

irq, bist_done and bist_fail have a 0 ns output budget on core_clk, and their
10 pF pads take 4.8 ns at the slow corner. At 7.5 ns this leaves
7.5 - 0.25 - 4.8 = 2.45 ns, before derates, for the insertion delay of their
clock, the register and the wire to the pad. The core_clk tree alone takes
over 3 ns at the slow corner, so these registers are tapped ahead of the core
registers as far as the tree allows, and the sign-off configuration lists
them with an offset of about 2 ns and its reason.

Logic sets the grade's ceiling, not the memories or the ports. Sign-off's
worst setup path runs across channel 1 from a group buffer lane to a merge
pair register (run 12). In run 16 the worst setup slack was +1.081 ns at
8.62 ns. With the same delays it would be about -0.04 ns at 7.5 ns, and the
fill-timing upper bound of run 15 (an estimate) read 0.17 ns less than
sign-off on the same DEF. The layout closed at 7.5 ns therefore aims for
about +0.2 ns of sign-off setup slack on the group buffer to merge paths, so
that the fill-timing upper bound stays positive. The flow read this path
0.25 ns more optimistically than sign-off in run 12. Since its estimates and
extraction take sign-off's capacitance scale by corner, it reads the worst
setup paths 46 to 77 ps more harshly than sign-off and the worst hold paths
within 11 ps (run 17).

Three flow faults kept the layout of run 18 at -0.408 ns, and run 19
removed them:

- Setup repair stopped on port paths that the flow read 1.0 to 1.7 ns
  worse than sign-off (scan inputs in the functional mode, status outputs).
- The router's own extractor gives long wires up to a third less
  resistance than the extractor that sign-off runs. The layout stages now
  extract with OpenROAD's extractor, and read sign-off's slack exactly.
- Setup repair after detailed routing timed the nets by their global
  routes. It now runs on the extraction, ahead of the other repairs, and
  aims 0.25 ns past the period.

Port timing in the flow
~~~~~~~~~~~~~~~~~~~~~~~

The port paths were misread for one cause: the router's own extractor put
the pad cell's and bond pad's pin metal, 1.62 pF, on every port net, on top
of the pad pin capacitance that the Liberty views already hold. That slowed
each input pad's driver by about 0.9 ns, and the core_clk pad's net put
0.9 ns more into the whole core_clk tree, which showed on the status
outputs. OpenROAD's extraction, which sign-off runs, gives port nets no
wire, and the flow stops when a port net carries extracted metal. On that
extraction every port class reads within 27 ps of sign-off, and
``make correlate`` repeats the five worst paths of each class in every mode
that times it.

The status outputs are therefore timed in setup repair again. One cut stays,
in the constraints file that only the routing stage reads: the setup check
from the figure inputs to the scan data pins in the functional and BIST
modes. scan_en is held low in those modes, so that check guards no capture.
Timed, its long paths pulled the slack-weighted global routes and the setup
repair away from the group buffer to merge paths, which then ended 0.146 ns
short at 7.5 ns. Since the chains start beside their pads, only chain 3's
path is long, and without the cut every scan input meets on global routes
and after routing. The cut stays because repair on global routes still
ended 0.14 ns worse on the group buffer to merge paths without it, although
the routed extraction read them 0.18 ns better (run 26). Sign-off times
these paths, and the shift mode, where they capture, is repaired as before.

Global routes against detailed routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change at placement or floorplan is judged at global routes
(``make route-global``). With the platform's values the estimate read the
five worst group buffer to merge paths 0.31 to 0.44 ns more kindly than the
extraction of the same layout: the values give Metal5 two thirds of its
extracted capacitance and a via a tenth of its 20 ohm, and long global
routes change layer at nearly every gcell. The values never reached the
timed scenes either, which kept zero wire capacitance. Global routes are now
priced per layer by the extraction rules and the technology LEF, with
capacitance fitted over the signal nets, and the values reach every scene.
On run 23's layout the estimate then reads three of those paths within
60 ps and two 0.28 and 0.32 ns kind, whose long channel nets couple more
than the fit. The router's forecast from the extraction rules is not used
(run 24): it takes no corner scale, and no estimate foretells the detailed
router's detours round the top SRAM row, whose middle gap the global routes
overfill. ``make route-estimate`` sets every net of the five paths, global
route beside extraction, priced four ways, and prints the fit of the
values.

The skew target of core_clk stays 0.3 ns at the slow corner, the same in both
grades. Skew eats setup and hold alike and does not shrink with the period,
and 0.3 ns is 4% of the speed grade's period. The hold repair aims for
0.1 ns on the global routes and again for 80 ps on the extracted routes, so
that the flow's remaining difference from sign-off (11 ps on hold) leaves
a margin of several tens of ps in sign-off. The registers that are clocked
apart on purpose (SRAM clock pins, span divider, status registers) are not
counted in the skew.

Power recovery
--------------

Release 3.0 is the same die at lower power: functional power at most
47.5 mW at 116 MHz and 54.0 mW at 133 MHz, against release 2.2's 52.8 and
60.0 mW. The breakdown of release 2.2 (run 25) puts 17.9 mW in the
registers' clock pins and 13.2 mW in the clock network, against 1.1 mW of
combinational logic and 0.5 mW of register data. The output pads take
15.1 mW, which no change on the die reaches. An ungated register costs
about 4.4 uW at 116 MHz whether it loads or not, so the savings lie in
registers that seldom load.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.2 (run 23)
     - Clock-gated RTL (run 27)
   * - Clock network (power check's clock group)
     - 13.2 mW
     - 6.2 mW
   * - Registers (sequential group)
     - 18.4 mW
     - 7.6 mW
   * - Combinational logic
     - 1.1 mW
     - 0.9 mW
   * - Macros
     - 5.0 mW
     - 5.0 mW
   * - Pads
     - 15.1 mW
     - 15.1 mW
   * - Total at 116 MHz
     - 52.8 mW
     - 34.8 mW

The RTL gates the read capture register beside each of the 11 macros on
the macro's read, registered at its edge, each entry of the span port's and
figure port's FIFOs on a push to its slot, and register groups of the
active list, stitch list, merge, line control and register file on their
existing load conditions. The Verification document lists the 91 gates.
Every gate is an ``rss_clock_gate`` with scan_en on its test enable, so
scan shift clocks every register.

The core_clk tree is still built by the tree builder and balanced at the
tree stage. On run 27 the routed register span was 0.249 ns before any
balancing on the extraction, so the routing stage added no balancing
buffer, against about 1,700 in release 2.2, and the tree stage added 440.
Later netlists left wider spans: on run 33 the tree stage adds 748 leaf
buffers, and the routing stage 222 in three rounds, for a routed rising
edge of 0.238 ns. A tree built from the floorplan (a trunk from the south
pad, taps into each channel, clock gates beside their registers) has not
been adopted.
