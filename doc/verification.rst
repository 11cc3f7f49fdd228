Verification
============

The chip is verified at its pads by one self-checking testbench,
``tb/rss_chip_tb.sv``, against the reference model of
``model/rss_model_pkg.sv``. The sign-off command runs it on the RTL, on the
synthesized netlist and on the routed netlist, and measures its coverage and
the share of planted faults (mutants) that it catches. Two small benches of
the project check what sign-off does not run: ``tb/rss_chip_scan_tb.sv``
shifts a stream through every scan chain, and ``tb/rss_chip_xcheck_tb.sv``
looks for unknown control outputs after reset in four-state simulation.

The bench sees the chip at its pins only. Sign-off's design check fails a
bench that names a signal inside the design, because the same bench runs on
the netlists and on the mutants, whose internal names differ from the RTL's.
Where a run must hit one core cycle, the proof that it did is a pin, as
described under `Accesses in one cycle`_.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - workload
     - A full swath at 480 spans a line, with the latency from line_sync to
       the first span word.
   * - geometry
     - Touching corners, apex triangles, abutting and clipped openings,
       stitched spans, and one long joined span after a full line. Then the
       line latency after a full line whose 4 x G new edges lie right of all
       others, and across a band switch with 4 x G edges starting and ending
       on every line. Last, two trapezoids that touch at a vertex, with the
       edges of one in sort group 0 and of the other in group 1.
   * - bands
     - Every band of two swaths, stitched copies, a trapezoid for a band
       already swapped out, and a 1,000-line swath with the next one. Then
       swaths of 1, 2 and 3 lines whose swath_sync comes during the stitch
       replay, with the next swath's band 0 sent before it. Last, 192 copies
       of a 24-line swath, with the next swath_sync as soon as the swath is
       out, then 3,860 and 3,820 cycles after the swath_sync before it.
       Copies cut from a replay must set LATE.
   * - limits
     - Line limit, framing, outside and sync errors, full bands and stitch
       list, active-list overflow and underrun. The order of lines on the
       span port when line syncs run ahead of the engine, and when a swath's
       last line gets no line sync before the next swath (swaths of 4 and 6
       lines).
   * - spi
     - Reset values, writable and read-only registers, event clearing and
       irq, cut-short frames, and a transfer 50 ns after rst_n rises. Last, a
       write to 0x21, which differs from CONTROL in bit 5 alone.
   * - resets
     - rst_n and each soft reset alone in mid-traffic, the pin levels 1 ns
       after rst_n falls, and an access in the first cycle after each reset.
       Then FIGURE_RESET in each quarter of the fig_clk period, and
       ENGINE_RESET and a BIST start on both span_clk phases, with fig_ready
       and the span pins changing only at their own clock's edges.
   * - span_reset
     - SPAN_RESET alone, and the restart of the span port. Then SPAN_RESET
       taken twice on each span_clk phase, with the span pins changing only
       at their launch.
   * - bist
     - March C- over all eleven macros, result on pads and in the registers,
       from idle and during traffic. Neither run may end sooner than 5,644
       cycles after the 24th rising edge of its start's write.
   * - random, seeds 1 and 2
     - Random trapezoids, against the model.
   * - same_cycle
     - An EVENTS clear in the cycle that sets BIST_DONE, and reads of
       BIST_STATUS, STATUS and LINE_NUMBER in the cycle of their update and
       in the cycle after it.
   * - bist_edges
     - BIST starts taken in the last BUSY cycle and in the first cycle after
       it, and a BIST run held after its march by ENGINE_RESET, then
       released.

The chip is built at G = 8, so sign-off's runs see that width only. ``make
bench-g16`` builds the bench with the chip's GROUP_WIDTH set to 16 and runs
geometry, limits, bands, workload and both random seeds, each of which must
pass. Every other run also passes at G = 4 and G = 16, except limits at
G = 4. Its overflow set starts 2G trapezoids a line from line 480, so at
G = 4 it runs on past line 517, where the underrun is expected, and the
underrun does not come.

Accesses in one cycle
---------------------

The same_cycle and bist_edges runs time each SPI frame so that the core takes
its request at a chosen core_clk edge. The bench counts core_clk edges and
puts the frame's completing sclk edge (the 8th of a read, the 24th of a
write) half a period after edge n - 4. The request toggle then passes the two
synchronizer stages at edges n - 3 and n - 2, the command register loads at
n - 1, and the access is taken at edge n: a write takes effect there, and a
read returns the registers as they stood just before it. A chip update that
also takes effect at edge n is in the same cycle as the access.

Every aim is checked on a pin, so a run fails when it misses its cycle. Each
run first writes EVENT_ENABLE at a chosen edge with FRAMING pending, and irq
must rise exactly one edge later. A BIST start taken at edge n while
bist_done is high must make bist_done fall at edge n + 1. Each run measures
the length of a BIST run once, from the edge that takes the start to the
edge at which bist_done rises, which must be the 5,644 edges that the
interface gives, and every later run must end exactly that many edges after
its start. The memories are the kit's fault-free models, whose contents
the bench cannot see, so a march that skips addresses shows only as a
shorter run, and fails there. A march fault that keeps the run's length and
its result, such as an element run in the wrong address order, passes every
run. In the table, D is the edge at which
BUSY falls and bist_done rises. The BIST_DONE event is set one edge later, at
D + 1.

.. list-table::
   :header-rows: 1

   * - Case
     - Access
     - Proof of the cycle
     - Outcome checked
   * - EVENTS clear with a new event
     - Write 0x0201 to EVENTS at D + 1, with FRAMING set and FRAMING and
       BIST_DONE enabled.
     - irq stays high through the clear, which rules out a clear before the
       set, and BIST_DONE stays set, which rules out a clear after it.
     - EVENTS reads 0x0200.
   * - BIST_STATUS and STATUS as BUSY falls
     - Read at D, and in another BIST run at D + 1 (four runs in all).
     - bist_done rises at the predicted edge D.
     - BIST_STATUS reads 0x0004, then 0x0001. STATUS reads 0x0008, then
       0x0001.
   * - LINE_NUMBER as a line is released
     - line_sync rises half a period after edge m, which releases the line
       at m + 3. Read at m + 3 on line 3, and at m + 4 on line 4.
     - The two reads bracket the update: the first sees the old number and
       the second the new one.
     - 2, then 4.
   * - BIST start in the last BUSY cycle
     - Write 1 to BIST_CONTROL at D.
     - bist_done rises at D.
     - bist_done stays high and BIST_STATUS reads 0x0001.
   * - BIST start in the first cycle after BUSY fell
     - Write 1 to BIST_CONTROL at D + 1.
     - bist_done falls at D + 2, a pulse of two cycles that only a start at
       D + 1 gives.
     - The new run ends at D + 1 + 5,644.
   * - BIST held by ENGINE_RESET
     - Write ENGINE_RESET during the march, 1,000 edges after the start, and
       0 at edge r after the march. Offer a figure word, and let a line sync
       arrive, in the first cycle after r.
     - bist_done rises at r + 515: two edges of reset release, the 512-cycle
       sweep and one cycle for the result.
     - While held, bist_done is low, BIST_STATUS reads 0x0004 and STATUS
       0x000C. fig_ready stays low and no span word follows the line sync.
       BIST_STATUS reads 0x0001 at r + 516, and the figure word is taken at
       the first fig_clk edge after fig_ready rises.

At 20 MHz two SPI requests lie more than 40 core cycles apart, because the
next frame must clock in a whole command byte. The release of ENGINE_RESET is
itself an SPI write, so no register access can be taken in the cycle after
it. The figure word and the line sync stand for the access in that cycle,
and the first register access comes in the first cycle after the held run
ends.

Results
-------

The figures below come from ``signoff run signoff/rss_chip.toml`` with
``--only design,bench``, ``--only coverage``, ``--only mutants`` and
``--only faults`` and ``--only gatesim``, each with ``-j 4`` and its own
``--out`` folder under ``build/bench_work`` (``bench``, ``coverage``,
``mutants``, ``faults`` and ``gatesim``), on the RTL frozen at commit 554cb40
and the bench and faults of commit f970a08. The gatesim run took the
synthesized and routed netlists that ``build/`` held at the time.
You can repeat any of them with the same command and a folder of your own.

.. list-table::
   :header-rows: 1

   * - Measure
     - Bar
     - Result
   * - Bench runs passing on the RTL
     - all
     - 12 of 12, 22.0 s of simulation
   * - Bench runs passing on both netlists, from three random starts and
       from all ones
     - all
     - 24 of 24 items, 2,195 s
   * - Lines reached
     - 90%
     - 98.3% (1,183 of 1,203)
   * - Branches reached
     - 90%
     - 97.0% (490 of 505)
   * - Mutants caught, all modules
     - 26 of 30
     - 27 of 30 (10 and 29 set aside by rule and redrawn)
   * - Mutants caught, control logic
     - 14 of 20
     - 19 of 20
   * - Planted faults caught
     - all
     - 4 of 4

The planted faults are patches under ``tests/cases/``, listed as
``[[fault]]`` entries in the sign-off configuration. Sign-off applies each to
a copy of the project and requires the named run to go from pass to fail.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Run
     - Failure seen
   * - ``events_clear_beats_set.patch``
     - A write of 1 to EVENTS clears a bit that an event sets in the same
       cycle.
     - same_cycle
     - irq fell one edge after the clear.
   * - ``read_one_cycle_late.patch``
     - A read returns the register one cycle after the core took the
       request.
     - same_cycle
     - BIST_STATUS read in the last BUSY cycle gave 0x0001.
   * - ``bist_start_in_last_cycle.patch``
     - A BIST start is taken in the last BUSY cycle once the sweep is over.
     - bist_edges
     - bist_done fell one edge after the start.
   * - ``sweep_hidden_in_reset.patch``
     - The BIST sequencer reads the sweep as over while the engine is in
       reset.
     - bist_edges
     - A BIST run of 5,130 cycles, 514 short, since the run ends without
       waiting for the sweep. Run on with ``+max_errors=20``, it also
       raises bist_done while ENGINE_RESET holds the run.
   * - ``bist_down_elements_from_zero.patch``
     - Both down elements of the march start at address 0, so each reads and
       writes address 0 alone. A memory without faults still passes.
     - bist
     - A run of 3,600 cycles from the take, 2,044 short. The bist run fails
       at its count from the 24th spi_sclk edge, and the same_cycle and
       bist_edges runs at their count from the take.

Surviving mutants
-----------------

Four mutants survive in the mutants run above, the same four as before the
two new runs. The changes below are those that ``mutants/mutants.csv`` in
the out folder gives for each number. No bench run can show them, and
an assertion on the internal signal is ruled out for the reason given at the
top of this document. Each is answered by the argument in the table, which
shows that it changes no pin for any input that keeps to the interface.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the other registers' next states do not change
   * - 11
     - In the logic of the stepper's previous_valid, pass_start is
       inverted, so previous_valid is cleared in every cycle but the pass
       start and the order clamp never acts.
     - The clamp replaces a stepped x that lies below the x written before
       it. The list enters the stepper in key order, and two edges at the
       same x are ordered by slope, so a stepped edge can pass its
       predecessor only where two edges cross between two lines. That needs
       a left edge right of its right edge or two overlapping trapezoids,
       which the interface rules out. write_x then equals step_x in both
       designs, and previous_valid, whose only reader is the clamp, is the
       one register that differs.
   * - 22
     - In the core_clk reset synchronizer of the figure path, sync_stage_0
       is stuck at 1, so the FIFO's read side and the assembler leave reset
       one edge early.
     - The figure side stores its first word no sooner than seven fig_clk
       edges after the reset request ends (two for its own synchronizer, two
       for the accept synchronizer, one each for fig_ready, the capture and
       the write), at least 60 ns. The early release gives the core side one
       extra edge within 17.24 ns, when the write pointer is still 0, so the
       read pointer, the write pointer synchronizer and the assembler keep
       their reset values at that edge. From the next edge on both designs
       hold the same state. Only the synchronizer's second stage differs, for
       one cycle.
   * - 26
     - The select of the span clock mux is inverted, so in functional mode
       the span pin registers and the span reset synchronizer run on
       core_clk, and in test mode on span_clk_int.
     - The holding register changes only at the core_clk edges where
       span_clk_int falls. At such an edge the pin registers load the value
       from before it, which they already took at the rising edge of
       span_clk_int before, so they keep their value. The span reset
       synchronizer releases up to three edges earlier, while the holding
       register is still at its reset value. After a soft reset the holding
       register takes its first word no sooner than three edges after the
       span port's core_clk side leaves reset, and after rst_n only once the
       sweep is over. The same holds in test mode with the clocks
       exchanged. The fault would break the layout's timing and scan chains,
       which the RTL bench does not see.
   * - 97
     - The merge's stale_second register has no reset.
     - stale_second loads stale_first at every core_clk edge, also while
       reset is asserted, when stale_first is 0. After the first edge of any
       reset it therefore equals the unchanged design's value. Before that
       edge it is read only through take_new, take_active and take_end, which
       pass_running holds low, because pass_running is reset to 0 and set
       only by pass_start.

Clock-gated RTL
---------------

Release 3.0 puts 91 more clock gates into the RTL, each behind
``rss_clock_gate`` with scan_en on its test enable. The table lists them with
the share of cycles in which each gate opened on the bench's workload run.
The shares were counted in a copy of the RTL whose clock gate wrapper counts
its enable at every edge. The saving is estimated at 4.5 uW for each flop
that stops at 116 MHz (3.9 uW on fig_clk), less the same for each gate cell
and each new register, and is not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers behind the gates
     - Gates
     - Enable
     - Open on the workload
     - Estimated saving
   * - Memory wrappers (all 11)
     - read_data_q, 640 flops
     - 11
     - the macro's read, registered at its edge
     - 4.0 to 8.8% (active list), under 0.6% (the others)
     - 2.7 mW
   * - Span port
     - 32 FIFO entries of 20 flops
     - 32
     - push to the entry's slot
     - 0.8% each
     - 2.7 mW
   * - Figure port
     - 32 FIFO entries of 16 flops (fig_clk)
     - 32
     - store to the entry's slot
     - 0.1% each
     - 1.9 mW
   * - Active list
     - 4 prefetch entries of 61 flops, the write word (61)
     - 5
     - read into the entry, stepper write
     - 6.4% each, 25%
     - 1.2 mW
   * - Stitch list
     - head words A (64) and B (34), word B (34), write word (64)
     - 4
     - read data arriving, append, the two writes of an append
     - 0.0%
     - 0.86 mW
   * - Merge
     - pair stage (102 flops), new-head stage (51)
     - 2
     - stale_first, stale_second
     - 1.0%
     - 0.67 mW
   * - Register file
     - configuration (91 flops), command (24), response word (16)
     - 3
     - write or sweep, request arrival, command
     - under 0.6%
     - 0.57 mW
   * - Line control
     - band-swap registers (72), line counters (48)
     - 2
     - swap or sweep, line event or sweep
     - 0.6%, 0.7%
     - 0.53 mW

Every enable is a register or a load condition that the unit already had,
and each is 0 or 1 once reset has acted. The gates of the register file's
configuration registers and of line control also open during the bucket
sweep that follows every reset. A simulation that starts with reset already
low gives a gated register its reset value only at a clock edge, and these
registers are read before their first load.

Where a gate takes the place of a load condition (the FIFO and prefetch
entries, the head words, word B, the command and the active list's write
word), the registers load the same values in the same cycles as before. The
register file's configuration and response gates and line control's gates
keep the load conditions inside, so their registers hold the same values
too. Three groups load less often than before, and their values differ in
cycles in which nothing reads them:

- A capture register now loads only in the cycle after a read, and holds its
  reset value until the first read after a reset. The macro changes A_DOUT
  only on a read (its A_REN is tied to the inverse of A_WEN, so no write is
  written through), so from the first read on the capture holds the same word
  as before in every cycle. Before that read no unit takes it in. The BIST
  collar compares only in the cycle after a BIST read. The active list, the
  stitch list, the bucket walker and the binner load read data only at the
  end of their own read pipelines. The edge store's drain address takes the
  link field of the drained word in every cycle, but feeds only the macro's
  address pins while A_MEN is low.
- The merge's lane stages load only after a pop or the pass start. The group
  heads change only at those edges, and a lane is read only once both stale
  flags have cleared, by which time both stages have loaded.
- The stitch list's write word keeps the last word B between appends instead
  of zero. It reaches only the macro's data pins, which no read or idle
  cycle takes in.

Mutation sites
~~~~~~~~~~~~~~

On the RTL as the mutant check elaborates it, the changes take the mutable
cells from 2,231 to 2,317 and the sites (one bit of one cell, one change)
from 129,027 to 114,994. The hold muxes that the FIFO and prefetch entries
lose remove about 15,000 sites, and the 91 gates add 819. A change that
only widens an enable changes power alone where the gated registers keep
their load condition or load words that nothing reads: the capture gates
and their read registers, the merge gates, the stitch list's write-word
gate, and the register-file and line-control gates. A test pin stuck at 0
changes only scan shift. Roughly 200 sites are of these kinds, under 0.2%
of all. Their weight in the draw is larger, because the check draws each
module's first-ranked cell before the rest, and ``rss_clock_gate`` and the
two wrappers are modules of their own.

The draw ranks each cell by its own text, so every always block that moved
onto a gated clock was ranked anew, and the first-drawn cell changed in
nine modules.
Before the mutants run the drawn list was read and judged mutant by mutant.
Of the first 30, three are release 2.2's argued survivors, and two were
expected to be set aside (a test pin and a never-reset register). Three more
were uncertain: the merge's key sign, a wrapper's A_REN stuck high and the
register file's CONTROL decode. The estimate was therefore 25 to 26 of 30
caught, against the bar of 26, and 19 of 20 in control logic, against 14.

Results of the clock-gated RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench, coverage, mutant and fault figures below come from the speed
grade's sign-off run of run 34 (``signoff run signoff/rss_chip_133.toml``
on the layout of commit 31108d2 with the bench of commit 7d5dd6f, ``-j
7``). The standard grade's run gave the same coverage, mutant and fault
figures.

.. list-table::
   :header-rows: 1

   * - Measure
     - Bar
     - Result
   * - Bench runs passing on the RTL
     - all
     - 12 of 12, 53.9 s of simulation
   * - Bench runs passing on both netlists, from three random starts and
       from all ones
     - all
     - 24 of 24 items
   * - Lines reached
     - 90%
     - 98.4% (1,238 of 1,258)
   * - Branches reached
     - 90%
     - 97.4% (522 of 536)
   * - Mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 19 of 20 (one more proved equivalent)
   * - Planted faults caught
     - all
     - 5 of 5

``read_one_cycle_late.patch`` now delays the response toggle and the
response word's clock gate by one cycle, since the response word has a gate
of its own. It fails the same_cycle run as before.

Four mutants of the first draw and one of the control draw survive.
Mutants 10 and 96 are release 2.2's mutants 11 and 97, renumbered, and their
arguments above still hold. Mutants 0 and 27 change only a test pin and a
RAM's pins, and mutant 4 changes a bit that is 0 whenever it is read.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no pin shows it
   * - 0
     - The test enable of span FIFO entry 26's clock gate is stuck at 0.
     - The test enable matters only while scan_en is high, which no
       functional or BIST run has. The gate then opens exactly when the
       push to entry 26 does, as before. In shift mode the entry's 20 flops
       would hold instead of shifting.
   * - 4
     - In the bucket walker, bit 0 of the link taken from an arriving edge
       is stuck at 0.
     - The walker reads link only in its HOLD state, which it enters from
       FOLLOW when the request for edge n of the bucket would close a group
       and the group buffer has no free group. Such an n is one less than a
       multiple of G, or the last edge of the bucket, whose count is even,
       so n is odd. The binner stores a trapezoid's left edge at an even
       index and its right edge at the odd index above it, and links the
       bucket head to the right edge, the right edge to the left edge and
       the left edge to the previous head. Edge n is therefore a left edge
       for every odd n, and bit 0 of link is 0 in HOLD in both designs.
   * - 10
     - Release 2.2's mutant 11 (the stepper's previous_valid).
     - As for mutant 11 above.
   * - 27
     - A_REN of bucket-head bank 1 is stuck at 1, so each write to the bank
       also writes A_DOUT through.
     - The memory contents do not change. The capture register is clocked
       only in the cycle after a read, whose enable comes from A_MEN and
       A_WEN, and every read sets A_DOUT anew, so the capture register and
       every unit see the same words as before.
   * - 96
     - Release 2.2's mutant 97 (the merge's stale_second without reset).
       stale_second now also enables the new-head gate.
     - As for mutant 97 above. Before the first edge of a reset the
       new-head registers are held by their own reset, and after it
       stale_second equals the unchanged design's value.

The analyses that set aside a mutant that changes only scan or a RAM's pins
did not finish in their time for mutants 0 and 27, so sign-off counts both
as survivors.

The four-state check passed on the RTL and on the synthesized netlist
(``make xcheck XCHECK_NETLIST=build/synth/rss_chip.synth.v``), and its
failing case failed as it must. The project's equivalence script proved the
synthesized netlist equal to the RTL with scan_en and test_mode held low
(``tools/equiv.sh`` on ``build/synth/rss_chip.synth.v``, work folder
``build/synth/equiv_synth/work``). Not run on the clock-gated RTL: gatesim
and the scan shift simulation, which need the routed netlist, and sign-off's
equivalence, RTL, structure and crossing checks, which read the layout's DEF.

Known weaknesses
----------------

- Trapezoids whose left edge crosses the right edge, or edges of two
  trapezoids that cross inside one pixel, make the RTL and the model disagree
  by up to 2 pixels. The interface forbids both, and no run sends them.
  Mutant 11 could show only with such input.
- The bench judges span words only from 1 ns after rst_n first falls, because
  a netlist starts from random register values.
- The resets run catches a span_clk forward register without its
  asynchronous clear every time. The spi run catches it only because of
  where its reset happens to fall.
- No pin marks the edge at which LINE_NUMBER changes, so the same_cycle run
  proves that edge only by the pair of reads around it, one on each of two
  lines.
- SWATH_NUMBER, BIST_FAIL_MAP and EVENTS are not read in the cycle of their
  own update.
