Run 19: the speed grade closed at 7.5 ns
=========================================

Run 18 left the speed grade 0.408 ns short on the group buffer to merge
paths, after three attempts to place the group buffer beside the merge. This
run looked at why the flow's own repairs had not closed those paths, and
found three causes in the flow rather than in the floorplan. With them fixed,
the same floorplan, placement and clock tree close at 7.5 ns.

Causes
------

The trials below all start from run 18's clock tree stage (its inputs are
unchanged) and rerun the routing stage. Figures marked "flow" are the
routing stage's own timing; figures marked "sign-off" come from
``signoff run signoff/rss_chip_133.toml --only slack,electrical`` on the
trial's DEF.

#. **Port paths stopped setup repair.** On run 18's routed layout, a setup
   repair at 7.5 ns started from the scan input ``fig_data[1]`` into a scan
   data pin at -1.341 ns, changed four cells and stopped; the merge paths
   stayed at -0.434 ns. The flow reads the scan inputs of the functional
   mode and the status outputs 1.0 to 1.7 ns worse than sign-off: its
   extraction puts the pad ring's metal on each input's port net (1.62 pF
   against sign-off's 0.23 pF, 0.8 ns more pad delay), it counts the figure
   clock's 1.015 ns latency into a bound that ignores latency, and it times
   the status outputs from the ideal clock. With the worst slack that far
   out, repair takes the clock as missed by far and spends little. With
   those paths cut from setup repair alone, the same repair resized nine
   cells and brought the merge paths to +0.105 ns (flow, unrouted).
#. **The router's extractor reads less resistance than sign-off's.**
   Trial A cut those port paths from setup repair in the routing stage
   (``constraints/rss_chip_flow.sdc``, read by the flow only) and repaired
   setup again after detailed routing. The flow read +0.046 ns; sign-off
   read -0.248 ns on two endpoints. The repair had put inverter pairs on
   long wires, and on those nets the router's extractor gave about the
   same capacitance as sign-off but far less resistance (826 against
   1,225 ohm, 892 against 1,555 ohm, 125 against 380 ohm on three nets of
   the worst path). OpenROAD's extractor, which sign-off runs, gave exactly
   sign-off's values on the same DEF. The layout stages now write DEF and
   extract it with OpenROAD through ``scripts/write_parasitics.tcl``.
#. **Repair after detailed routing timed the global routes.** Trial B, with
   OpenROAD's extraction, read -0.021 ns after detailed routing, but the
   setup repair then started from -0.703 ns, the global routes' figure,
   because ``repair_design`` ahead of it times every net by its global route
   again. Its changes came out at -0.132 ns once routed. Trial C left that
   repair out and asked the global-route repair for 0.4 ns more: -0.102 ns.
   Trial D repairs setup first, on the extraction, aiming 0.25 ns past the
   period, and ``repair_design`` and hold repair after it: the flow read
   +0.236 ns, and so did sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change in the routing stage
     - Flow, worst setup
     - Sign-off, worst setup
   * - Run 18
     - none
     - -0.434 (merge paths)
     - -0.408
   * - A
     - port paths cut from setup repair; setup repair after detailed routing
     - +0.046
     - -0.248
   * - B
     - A, with OpenROAD's extraction
     - -0.132
     - not run
   * - C
     - B without the repair after detailed routing, 0.4 ns asked at global
       routes
     - -0.102
     - not run
   * - D
     - B, with the setup repair first, on the extraction
     - +0.236
     - +0.236 (slack, electrical and clocks passed)

Trial D is commits 39e77bb and 6ce804a. The pending row of the speed grade's
setup was removed with them.

Clean checkout
--------------

#. Clean checkout of 6ce804a, ``make signoff GRADE=133 RECORD=1 THREADS=8``.
   The routing stage read -0.021 ns on the extraction and +0.236 ns after
   its setup repair, as in trial D. ``signoff run signoff/rss_chip_133.toml``
   gave ``SIGNOFF PASS`` over 30 checks (drc 3 of 3, lvs 25 of 25; frozen,
   rebuilt, levels and record not applicable). The project steps ended with
   ``signoff: failed: check-layout handoff-compare`` (below).
#. ``signoff run signoff/rss_chip.toml -D layout=build/flow/6_finish --record
   -j 6`` on the same build folder, the command of ``make signoff``'s first
   step at the standard grade: ``SIGNOFF PASS`` over 30 checks.
#. ``make signoff GRADE=116 THREADS=6`` with every step but the sign-off run
   (``SIGNOFF_STEPS`` given on the command line): every step passed but
   ``handoff-compare`` (245 of 246, the same spi_cs_n miss); correlation
   within 1 ps, setup +1.356 ns; BIST 58.6 mW, IR drop 0.31%; fill bound
   +1.198 ns with all fill (estimate). Its stamps name the thread
   count, so it ran the layout stages again at six threads; their DEF came
   out byte for byte the DEF that both sign-off runs had read. A picture
   made alongside at two threads was stopped, which deleted the routing
   stage's database; the DEF and GDS were not touched.

#. The records of this run were committed as b3813d7, which changes no
   input of the layout. In the same build folder, checked out at b3813d7,
   ``signoff run signoff/rss_chip_133.toml --release`` and
   ``signoff run signoff/rss_chip.toml --release`` ran side by side at
   seven jobs each. Both gave ``SIGNOFF PASS`` over 31 checks (drc 3 of 3,
   lvs 25 of 25, slack 63 of 63, gatesim 24 of 24, record 19 of 19; frozen,
   rebuilt and levels not applicable). That is release 2.1.

::

   SIGNOFF PASS rss_chip_133: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rss_chip: 31 passed; not applicable: frozen, rebuilt, levels

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19, standard grade (8.62 ns)
     - Run 19, speed grade (7.5 ns)
   * - Setup, worst, slow corner
     - +0.712 ns; -0.408 ns at 7.5 ns
     - +1.356 ns
     - +0.236 ns
   * - Hold, worst, fast corner
     - +0.113 ns
     - +0.113 ns
     - +0.113 ns
   * - Synthesized cells, logic cells at sign-off
     - 29,740 and 28,387
     - same
     - same
   * - Cell area
     - 853,657 um2
     - 863,047 um2
     - same
   * - Wire length
     - 4.60 m
     - 4.60 m
     - same
   * - Power and IR drop, functional workload
     - 50.4 mW, 0.25%; 57.4 mW, 0.28% at 133 MHz
     - 50.4 mW, 0.25% (3.0 mV)
     - 57.4 mW, 0.29% (3.4 mV)
   * - Power and IR drop, BIST
     - 58.6 mW, 0.30% (116 MHz only)
     - 58.6 mW, 0.31% (3.7 mV)
     - 66.6 mW, 0.35% (4.2 mV)
   * - Fill bound, setup and hold with all fill grounded (estimate)
     - +0.576 ns, +0.111 ns
     - +1.198 ns, +0.108 ns
     - +0.077 ns, +0.109 ns
   * - core_clk register skew at the slow corner (own target 0.3 ns)
     - 0.354 ns
     - 0.339 ns (missed)
     - same tree
   * - Hand-off views within 25 ps of sign-off
     - 245 of 246
     - 245 of 246; spi_cs_n hold, slow corner, +30.1 ps
     - 245 of 246; spi_cs_n hold, slow corner, +30.1 ps

Worst setup slack of each path class at the slow corner over every mode
(``make path-classes``), before (run 18) and after, at 7.5 ns, and worst
hold at the fast corner after:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 18, 7.5 ns
     - Run 19, 7.5 ns
     - Run 19, hold
   * - Group buffer to merge
     - -0.408
     - +0.236
     - +0.151
   * - Active list through stepper and merge
     - +1.357
     - +1.464
     - +0.137
   * - SRAM read capture
     - +0.951
     - +0.947
     - +1.637
   * - SRAM inputs, BIST broadcast included
     - +0.710
     - +0.805
     - +0.137
   * - Span port outputs
     - +3.293
     - +3.648
     - +1.755
   * - irq, bist_done, bist_fail
     - +0.410
     - +0.287
     - +2.125
   * - BIST compare and control
     - +1.078
     - +0.944
     - +0.124
   * - Crossings
     - +2.679
     - +2.734
     - +0.147
   * - Reset recovery and removal
     - +1.336
     - +1.406
     - +0.337
   * - Other ports
     - +0.347
     - +0.342
     - +1.147
   * - Other logic
     - +0.291
     - +0.928
     - +0.113

Correlation (``make correlate``) on this layout, speed grade: the flow reads
sign-off's five worst setup paths and five worst hold paths within 1 ps,
since both now extract with the same tool.

::

   check  mode     signoff      flow   flow-so  startpoint -> endpoint
   setup  func       0.236     0.236    -0.000  ...read_index[3][2] -> ...pair_lane[1][7]
   setup  func       0.260     0.259    -0.001  ...read_index[3][2] -> ...pair_lane[1][8]
   setup  func       0.287     0.287    -0.000  ...u_bist_sequencer/done -> bist_done
   hold   func       0.113     0.113    -0.000  ...span_data[8] -> scan_lockup_5_1
   hold   func       0.114     0.114     0.000  ...lane_word[46] -> ...lane_word[39]

Project steps of ``make signoff GRADE=133``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - worst-paths, correlate, path-classes and their failing cases
     - passed (tables above)
   * - signoff-bist-power
     - 66.6 mW, IR drop 0.35% (4.2 mV)
   * - check-layout
     - failed on core_clk skew 0.339 ns at the slow corner (0.3 ns own
       bound); 41 other checks passed; its failing case failed as it must
   * - scan-routed, xcheck-routed, their cases
     - passed; every chain shifts, 288 of 8,170 captured bits unknown
   * - fill-timing and its case
     - setup +0.235 ns without fill, +0.132 ns with the kit's fill alone,
       +0.077 ns with all fill; hold +0.108 ns or more
   * - handoff, handoff-compare and their cases
     - views written and checked; 245 of 246 port checks within 25 ps, the
       miss being spi_cs_n hold at the slow corner (+30.1 ps on 26.5 ns of
       slack); the cases failed as they must
   * - eco-case
     - passed

What was not done
-----------------

- core_clk skew stays over the project's own 0.3 ns bound (0.339 ns); no
  new attempt was made in this run.
- The cause of the hand-off views' spi_cs_n miss was not found. A probe
  on this layout with sign-off's slow parasitics timed the check flat in
  the router at 26.541 ns with the derates and 26.750 ns without them;
  the slow view gives 26.545 ns and sign-off 26.515 ns. The views thus
  keep the derates and follow the router's flat timing; the 26 ps lie
  between the router's timer and sign-off's.
- The standard grade's sign-off ran by hand with the command of
  ``make signoff``'s first step, and its other steps in a second make call,
  not as one ``make signoff GRADE=116``.
