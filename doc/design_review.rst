Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each finding below came
with a concrete failing case. A second reading of the plan against the
requirements added S1 to S6, and the interface work added D1 to D4. E1 to
E4 came from reading release 1.0 as the owner of a fix after tape-out. F1 to
F3 came from reading release 1.2 for a faster layout, G1 to G3 from the
review of the speed grade's plan, H1 to H5 from reading release 2.1 as
a block owner taking it over would, P1 to P4 from the review of the power
recovery plan of release 3.0, J1 to J4 from reading release 2.2, K1 to
K6 from legal inputs at the pins of release 3.0's RTL, and L1 from a
one-line fault of release 3.2's RTL that the bench passed. The
"Covered by" column names the bench run (``+test=NAME``) or the layout run that
shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A line opening with four abutting trapezoids closes its first joined
       span only at edge 9, and three leading spans clipped at the left stitch
       line do the same, so the first word misses 24 cycles.
     - high
     - The pass of line y + 1 runs ahead and leaves its first words in the
       span FIFO until the line sync.
     - geometry
   * - R2
     - A stitched trapezoid of line 3,000 in swath 0 is replayed at the sync of
       swath 1 while only band 1 fills, and is lost.
     - high
     - The stitch list is circular in order of making and is replayed band by
       band as each band of the next swath starts filling.
     - bands
   * - R3
     - The walker reads a bucket of the band that the binner still fills, and
       both ask one single-port macro in one cycle.
     - high
     - Bands swap only after the walker has read the last bucket of the
       draining band and the binner is between trapezoids. A later trapezoid
       for that band is LATE.
     - bands
   * - R4
     - A figure-port reset after word 3 empties the FIFO while the assembler
       keeps words 1 and 2, and every later trapezoid mixes two.
     - high
     - Either soft reset clears the assembler and both FIFO pointers, fig_ready
       is low meanwhile, and word 0 carries a start code.
     - resets
   * - R5
     - After BIST the bucket heads hold checkerboard words, counts read 42 or
       21, and the walker follows garbage links. BIST started during a pass
       switches A_BIST_EN with A_MEN high.
     - high
     - BIST first holds the engine in reset, so every A_MEN is low around the
       A_BIST_EN change, and the bucket sweep runs after it.
     - bist
   * - R6
     - The host raises spi_cs_n right after the last edge and the held write is
       cleared before the core takes it. A read's data is due before the core
       can answer.
     - medium
     - spi_cs_n resets only the bit counter and shift register. Reads have
       eight turnaround clocks.
     - spi
   * - R7
     - 480 spans with 33 double joins need 1,026 live edges on a 1,024-edge
       side, and the last two overwrite edges 0 and 1.
     - medium
     - At most 1,024 edges are written. Later ones are dropped and flagged.
     - limits
   * - R8
     - Bucket heads and stitch list in one row need 1,827.76 um in a 1,763 um
       core with the planned gaps.
     - high
     - That row moves to the south end with its own channel and 145 um of
       gaps.
     - Floorplan check in CI, global route
   * - R9
     - Sorted groups of G x 64 wires from a sorter in channel 2 to a group
       buffer in channel 1 exceed the tracks in row 2's gaps.
     - high
     - Sorter and group buffer sit in channel 1 beside the merge. Only the
       walker's 64-bit stream crosses the rows.
     - Global-route congestion map
   * - R10
     - With the forwarded clock the inverse of span_clk_int, setup has 1.62 ns
       for uncertainty, pad derate, clock-to-output and tree, leaving about
       0.2 ns.
     - medium
     - span_clk comes from a falling-edge register that samples the divider,
       so it rises 12.93 ns after launch.
     - Sign-off output budgets of span_data and span_valid
   * - R11
     - The locked cell count of 62,000 lets the size check pass three times the
       planned 31,000 cells.
     - medium
     - No change. G is set after the first synthesis to come nearest 31,000.
     - First synthesis record in runs/
   * - S1
     - Sorting equal x with left before right inverts touching corners on later
       lines, and right before left inverts a top-apex triangle.
     - high
     - The sort key is x, then slope, then side with right first, in the
       sorting network and the merge.
     - geometry
   * - S2
     - After a line of 480 spans, a line made of one joined span of 960 edges
       completes its first record about 780 cycles after its sync.
     - high
     - A span's word 0 is queued as soon as the span is known to be non-empty
       after clipping. Words of one record may be separated on the port.
     - geometry
   * - S3
     - No timing mode covers scan capture, so hold between the functional
       domains that share core_clk in test mode is never checked.
     - high
     - The shift mode fixes test_mode at 1 and leaves scan_en free.
     - Sign-off timing in mode shift
   * - S4
     - A 1,000-line swath never swaps at its end, so the next swath prints late,
       and a swap at swath_sync could swap twice.
     - high
     - swath_sync alone starts a swath's band 0. The walk of the last line
       ends the swath without a swap.
     - bands
   * - S5
     - A span-port reset in mid-line leaves the port one line behind, or drops
       the whole next line.
     - medium
     - Words carry their line number. After the reset the port resumes with the
       first line whose first word reaches it, at that line's sync.
     - span_reset
   * - S6
     - After BIST between swaths, the stitch list replays checkerboard words as
       trapezoids, and trapezoids taken during BIST are lost silently.
     - high
     - fig_ready is low from the BIST start to the end of the sweep, and BIST
       resets the whole engine, stitch list included.
     - bist
   * - D1
     - With one swath parity bit, a late trapezoid of the previous swath and an
       early one of the next swath look alike.
     - medium
     - Word 0 carries the swath number modulo 4.
     - bands
   * - D2
     - Stitch lines change from swath to swath, but the filling and the
       printing swath differ in time, so one set of window registers serves
       only one of them.
     - medium
     - The window of swath s is computed from its number, so each unit uses
       the window of its own swath.
     - bands
   * - D3
     - Collars on the engine reset, which BIST holds, would record no fail.
     - high
     - The memory wrappers and collars use the core reset.
     - bist
   * - D4
     - An underrun in the middle of a record leaves the head with a lone
       word 0.
     - low
     - The port finishes the record in progress before it discards the rest of
       the line.
     - limits
   * - E1
     - A logic fix after tape-out needs a new full mask set: the layout has
       no spare cells, and the flow has no ECO stage.
     - high
     - 82 clusters of spare cells on a grid over the logic channels and at
       the busiest units, counted by the layout check (which fails on a
       missing cluster or a used spare). ``make eco`` makes a metal-only
       change from a change list and refuses any cell that moves, and the ECO
       variant's sign-off holds the base layers, pins and outline to the
       base.
     - runs 12 and 13; ``make check-layout-case`` and ``make eco-case``
   * - E2
     - The flow repairs timing with the kit's later standard-cell Liberty,
       while sign-off and the hand-off views time with the platform's copy,
       so the flow closes against tables that sign-off does not use.
     - medium
     - Every estimating and repairing stage, and synthesis, reads the
       platform's Liberty at both corners. On sign-off's worst path the flow
       then read 253 ps more slack than sign-off, from the slow corner's
       capacitance scale that the flow's extraction lacks.
     - run 12
   * - E3
     - A host access in the cycle of the chip's own update, and BIST held by
       CONTROL.ENGINE_RESET, have a stated outcome but no test.
     - medium
     - Bench runs aim SPI accesses at one core cycle and prove the hit on
       the pins. Four planted faults (an EVENTS clear that beats a set, a
       read answered one cycle late, a start taken in the last BUSY cycle,
       a sweep hidden in reset) are each caught. The RTL passed unchanged.
     - same_cycle, bist_edges
   * - E4
     - The worst setup path runs through a drive-1 buffer left by repair,
       which drives a cross-core wire with a 1.2 to 1.3 ns slew.
     - low
     - A metal-only ECO moves the load to the drive-4 spare of the nearest
       cluster. Worst setup slack rose from +0.776 to +1.080 ns, with hold
       and every electrical limit met.
     - run 13
   * - F1
     - The flow extracts the slow corner without sign-off's 1.12 capacitance
       scale and read the base's worst path 253 ps more kindly than sign-off
       (run 12). At 7.5 ns that hides the closure.
     - high
     - Estimates and extraction take sign-off's scale by corner (1.12 slow,
       0.88 fast), and each corner's extraction is read back by scene. On
       release 1.2's layout the flow then read sign-off's five worst setup
       paths 46 to 77 ps more harshly and the hold paths within 11 ps.
       The router's own extractor still gave long wires up to a third less
       resistance than sign-off's, and read a repaired path 0.29 ns too
       kindly; the layout stages now extract with OpenROAD's extractor, as
       sign-off does. ``make correlate`` repeats the table on every sign-off
       run.
     - runs 17 to 19; ``make correlate-case``
   * - F2
     - At the 1.1 base the hold margin fell from 99 to 39 ps (span port,
       span_clk_int) and core_clk skew rose to 0.287 ns, with no run saying
       why.
     - medium
     - The hold repair on the global routes met 0.1 ns in the flow, but the
       detailed routes took up to 60 ps from it and nothing repaired hold
       again. The routing stage now repairs hold to 80 ps on the extracted
       routes. Worst sign-off hold rose to 0.113 ns. The skew target stays
       0.3 ns with its reason in the plan.
     - run 18
   * - F3
     - The worst setup paths (group buffer to merge) ran through drive-1
       buffers that repair left 150 to 190 um from their loads; two needed
       metal-only ECOs.
     - high
     - Repair before detailed routing keeps slew to half its limit and
       wires to 500 um, and the drive-1 buffer is barred from repair. No
       change list is needed on the new layout. Three attempts to place the
       group buffer beside the merge missed (run 17), and the class missed
       7.5 ns by 0.408 ns (run 18). The cause was in the flow: port paths
       that it misreads stopped setup repair, and the repair after detailed
       routing timed global routes. With both fixed the class meets 7.5 ns.
     - runs 17 to 19
   * - G1
     - The plan named the memory read as the speed grade's ceiling, while
       the released layout's worst path is logic (group buffer to merge),
       -0.04 ns at 7.5 ns on release 1.2 and -0.34 ns on its base.
     - high
     - The plan names this class as the ceiling and asks for about +0.2 ns
       of sign-off slack there. In run 18 every other class passed at
       7.5 ns and this one missed by 0.408 ns; in run 19 it meets 7.5 ns
       with +0.236 ns.
     - runs 17 to 19; ``make path-classes``
   * - G2
     - The memory budget ignored the tree: the SRAM clock pins lead the core
       registers by 0.9 ns, so the read has about 1.1 ns to spare while the
       inputs, the BIST broadcast to all eleven macros included, have only
       6.35 ns.
     - medium
     - The plan gives both sides with the lead. At 7.5 ns the SRAM read
       capture class has +0.951 ns and the SRAM inputs, broadcast included,
       +0.710 ns in sign-off.
     - run 18
   * - G3
     - irq, bist_done and bist_fail have a 0 ns output budget behind 10 pF
       pads that take 4.8 ns; their registers' lead was given as about 1 ns
       in the plan and about 2 ns in the configuration.
     - low
     - The plan gives about 2 ns, as the tree builds it. At 7.5 ns the status
       outputs have +0.410 ns of sign-off setup slack.
     - run 18
   * - H1
     - ``make signoff`` of release 2.1 ended with check-layout failed on
       core_clk skew (0.339 ns at the slow corner against 0.3 ns) and no run
       said why the leaf balancing left it.
     - medium
     - The latest leaves hang behind the group buffer's clock gates, whose
       trunks run round the SRAM rows, and the tree stage's placement
       estimate misjudges single leaves by up to 0.19 ns once routed. The
       routing stage balances the leaves again on the extraction, reading
       the arrivals in a session of their own, since the router's session
       also times the global-route scenes. check-layout now times the
       extraction that sign-off times: core_clk skew 0.238 ns in run 22,
       with speed-grade setup +0.236 ns and hold +0.115 ns in sign-off.
     - runs 20 to 22
   * - H2
     - The routing stage cut the functional-mode scan inputs and the status
       outputs from setup repair, because the flow read them 1.0 to 1.7 ns
       worse than sign-off, and ``make correlate`` covered register paths
       only.
     - medium
     - One cause: the router's extractor put 1.62 pF of pad pin metal on
       every port net, which also slowed the core_clk tree by 0.9 ns. With
       OpenROAD's extraction every port class reads within 27 ps of
       sign-off, the extraction stops on port-net metal, and
       ``make correlate`` times the five worst paths of each port class.
       The status outputs are repaired again; the scan inputs' setup cut
       stays, since scan_en is low in those modes and the check guards no
       capture.
     - runs 20 to 22; ``make correlate-case``
   * - H3
     - Global routes read the group buffer to merge paths about 0.5 ns
       more kindly than the extraction, so changes judged at global routes
       were judged too kindly.
     - medium
     - The platform's values give Metal5 two thirds of its extracted
       capacitance and vias a tenth of their resistance, and they never
       reached the timed scenes. Global routes are priced by the extraction
       rules and LEF in every scene. On the five worst paths the estimate
       went from 0.25 to 0.55 ns kind to 0.03 to 0.06 ns on three paths and
       0.28 and 0.32 ns on two, whose 400-um channel nets couple more than
       the fit (runs 22 and 23). The router's forecast from the extraction
       rules, tried as a third attempt, judged the worst path within
       0.11 ns but read four of five paths 0.5 ns kind through one detour
       of the detailed router round the top SRAM row, and takes no corner
       scale; it is not used, and the aim stays open on the two paths.
     - runs 21 to 24; ``make route-estimate``
   * - H4
     - Release 2.1's standard grade was signed off by hand in two make
       calls: the thread count in the stamps reran the layout, and a
       stopped picture deleted the routed database.
     - medium
     - ``make signoff-grades`` lays out once and runs every step under both
       configurations; the layout keeps its thread count, and every stage
       writes into a folder of its own and moves its results into place
       when it ends well.
     - run 22
   * - H5
     - The hand-off views were compared in the functional mode only, not on
       the asynchronous inputs or the scan paths, and no view modelled the
       shift or BIST mode.
     - medium
     - Models of the functional, BIST and shift modes at each corner, each
       compared port by port with sign-off's run of that mode, asynchronous
       and scan ports included. spi_cs_n removal stays 30.6 ps off at the
       slow corner (run 22): the router takes no slew from arcs that case analysis
       disables, sign-off's timer does, and the model writer times in the
       router.
     - runs 20 and 22; ``make handoff-compare``
   * - P1
     - An attempt judged at global route reads +0.25 ns on the group buffer
       to merge paths, which sign-off reads 0.32 ns harsher, and a tree at
       0.25 ns of skew on the estimate routes to 0.44 ns.
     - high
     - Every attempt is routed and judged on its own extraction and
       sign-off's slack check; global route screens placement changes only.
     - run 27 (routed, sign-off's slack check +0.260 ns at 7.5 ns)
   * - P2
     - The 10% target needs every named item at its limit: the plan's items
       give about 5 mW of the 5.3 mW needed.
     - medium
     - A breakdown before any change found the clock pins and leaf buffers
       of registers that seldom load; its table estimates about 10 mW from
       the capture and FIFO gates alone.
     - runs 25 and 27 (34.8 mW at 116 MHz)
   * - P3
     - A mutant that forces a capture gate's enable to 1 changes only power,
       so no bench run catches it.
     - high
     - Enables come from existing registers or load conditions; the added
       sites were counted and the expected kill rate set before the RTL
       landed, and such survivors are argued in the Verification document.
     - Verification, "Clock-gated RTL"; sign-off's mutant check not yet run
       on a layout of this RTL
   * - P4
     - Removing a hold buffer chosen by setup slack leaves its path under
       +0.1 ns of hold.
     - medium
     - Hold buffers are only counted after hold repair on the new tree; run
       25 shows that the 1,391 of release 2.2 take 0.01 mW.
     - runs 25 and 27 (1,244 hold buffers, hold +0.115 ns)
   * - J1
     - Two project steps missed their aims without a row in the pending
       list.
     - medium
     - signoff/pending lists each missed aim with its figure: the hand-off
       model's spi_cs_n removal until it was met, and the global-route
       estimate.
     - runs 30 and 33; signoff/pending
   * - J2
     - The integration notes gave run 14's power (48.9 mW) for a release
       that reads 52.8 and 60.0 mW.
     - medium
     - The power and IR-drop table gives release 2.2's figures in both
       grades; the scan and BIST cycle figures there still come from run 14
       and are to be taken from release 3.0's run.
     - doc/integration.rst
   * - J3
     - The routing stage added about 1,700 drive-1 buffers to balance the
       core_clk leaves after detailed routing.
     - medium
     - With the seldom-loading registers behind gates, the routed span is
       0.249 ns before any balancing on the extraction, and the routing
       stage adds none; a tree built from the floorplan is still open.
     - run 27
   * - J4
     - The scan chains started across the die from their pads, which is the
       only reason for the flow-only scan-input exception.
     - low
     - Each chain runs from the slice nearest its scan-in pad to its
       scan-out pad; the exception stays with its measured reason.
     - run 26
   * - K1
     - With line syncs running three or four lines ahead of the engine, or a
       swath's last line left without its line sync, the span port sent a
       queued line as the current one, from the middle of a record.
     - high
     - Span words carry a six-bit pass tag, which skips one value after an
       unsynced last line, and the release tag is held at most one line past
       the pass, so the port's older, current and newer never wrap.
     - ``+test=limits``
   * - K2
     - A soft reset cleared fig_ready and the span pins asynchronously at a
       core_clk edge, outside their output windows; registers outside a soft
       reset took values through untimed clear-to-output arcs.
     - high
     - Each soft reset asserts through the data path of its domain's reset
       synchronizer; fig_ready is lowered as data; captures outside a reset
       take the reset as data beside the value; ``make reset-arcs`` times
       every clear-arc path into logic outside its reset.
     - ``+test=resets``, ``+test=span_reset``, run 28
   * - K3
     - At G = 16 the first word of a line after a full line came 86 to 89
       cycles after its line sync, since the walk of the next line waited
       for the whole group buffer.
     - high
     - The walk of line y + 1 starts with the pass of line y, and the group
       buffer frees each group once the pass has merged it.
     - ``+test=geometry``, ``make bench-g16``
   * - K4
     - A swath_sync during the stitch replay of a one-band swath waited for
       the whole replay, dropped the next swath's band 0 as LATE and delayed
       its line 0 by thousands of cycles.
     - high
     - The binner grants the swap between replayed copies and takes host
       trapezoids ahead of the copies; copies not replayed when the band
       stops filling are dropped (K6).
     - ``+test=bands``
   * - K5
     - The interface let the host clock the SPI at once after rst_n, though
       rst_n's path to the SPI registers is bounded only by one core period.
     - medium
     - The first rising edge of spi_sclk must come at least 50 ns after rst_n
       rises; the bench waits that long.
     - ``+test=spi``
   * - K6
     - A swath_sync or band switch that ended a band's filling dropped the
       stitch copies still to be replayed without an event, so the host
       could not tell that part of a figure was missing.
     - high
     - The stitch list reports each copy that it drops before its replay,
       and the drop sets LATE. The interface gives the filling time that
       keeps every copy as a bound (Interface, Stitch list).
     - ``+test=bands``
   * - L1
     - A march whose two down elements start at address 0 ran each of them
       over address 0 alone. A fault-free memory still passes it, and the
       bench held the run's length only to the 12,000-cycle limit.
     - medium
     - The interface gives the run's length, 5,644 cycles from the cycle
       that takes the start, and the bench requires it. A march fault that
       keeps the length stays unseen at the pins (Verification).
     - ``+test=bist``, ``+test=same_cycle``, ``+test=bist_edges``
