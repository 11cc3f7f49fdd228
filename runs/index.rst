Runs
====

Each row is one run of the flow. WNS, TNS and hold are slow-corner setup and
fast-corner hold in ns, in mode func unless the record says otherwise. From
run 4 on they are the sign-off command's worst slack over every mode and
corner, and a positive WNS is the smallest setup slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - eb11ada
     - Synthesis
     - -0.20 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 589,519 cells
     - r01_first_synthesis.rst
   * - 2
     - 75374a3
     - Global placement
     - -0.225
     - -0.367
     - n/a
     - 1 edge (estimate)
     - n/a
     - 769,005 cells
     - r02_first_placement.rst
   * - 3
     - 2c7482e
     - Routed, GDS
     - -0.57
     - -3.73
     - +0.07
     - 0
     - 0 (router)
     - see record
     - r03_first_route.rst
   * - 4
     - ef10968
     - Routed, GDS, full sign-off
     - +0.460
     - 0
     - +0.084
     - 0
     - 636 (sign-off DRC)
     - 799,071 cells, 4.27 mm2 core
     - r04_first_signoff.rst
   * - 5
     - 554cb40
     - Routed, GDS with own fill, full sign-off
     - +0.304
     - 0
     - +0.072
     - 0
     - 0 at 554cb40 (902 before)
     - 811,407 cells, 4.27 mm2 core
     - r05_signoff_after_fixes.rst
   * - 6
     - a9257dc
     - Clean checkout, routed, GDS, full sign-off
     - +0.304
     - 0
     - +0.072
     - 0
     - 0
     - 811,407 cells, 4.27 mm2 core
     - r06_clean_checkout_signoff.rst
   * - 7
     - ca1e4ba
     - Hand-off views of the run 6 layout against sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r07_handoff_views.rst
   * - 8
     - 8551d1b
     - Run 6 GDS timed with its metal fill (estimate, upper bound)
     - +0.029
     - 0
     - +0.072
     - n/a
     - n/a
     - n/a
     - r08_fill_coupling.rst
   * - 9
     - fe185da
     - Clock tree variants to routing, scratch checkout
     - +0.380 (adopted variant)
     - 0
     - +0.093
     - 0
     - n/a
     - see record
     - r09_clock_skew.rst
   * - 10
     - fe185da
     - Clean checkout, routed, GDS, full sign-off
     - +0.380
     - 0
     - +0.093
     - 0
     - 1 (M1.b, one router marker at the same place)
     - 822,800 cells, 4.27 mm2 core
     - r10_balanced_tree_signoff.rst
   * - 11
     - 0c30639
     - Clean checkout, routed, GDS, full sign-off, release bars
     - +0.654
     - 0
     - +0.099
     - 0
     - 0
     - 804,501 cells, 4.27 mm2 core
     - r11_release_run.rst
   * - 12
     - 1f45452
     - 1.1 base: platform Liberty, spare cells; clean checkout, full sign-off
     - +0.776
     - 0
     - +0.039
     - 0
     - 0
     - 817,458 cells, 4.27 mm2 core
     - r12_base_with_spares.rst
   * - 13
     - 20120d7
     - Metal-only ECO of run 12's base, sign-off of slack, frozen, structure
     - +1.080
     - 0
     - +0.039
     - 0
     - n/a
     - 0 cells added, 27 nets rerouted
     - r13_metal_only_eco.rst
   * - 14
     - 20120d7
     - Clean checkout, base and metal-only ECO, full sign-off, release bars
     - +1.080
     - 0
     - +0.039
     - 0
     - 0
     - 817,458 cells, 4.27 mm2 core
     - r14_eco_release_run.rst
   * - 15
     - 359c347
     - Trial of a second change list on run 12's base: slack, frozen, structure, electrical, equiv, fill timing
     - +1.081
     - 0
     - +0.039
     - 0
     - n/a
     - 0 cells added, 37 nets rerouted
     - r15_second_eco_trial.rst
   * - 16
     - 64c6d11
     - Clean checkout, base and both change lists, full sign-off, release bars
     - +1.081
     - 0
     - +0.039
     - 0
     - 0
     - 817,458 cells, 4.27 mm2 core
     - r16_second_eco_release_run.rst
   * - 17
     - 25ba53a to c6c0941
     - Speed grade at 7.5 ns: correlation, bench, six placements to global route
     - -1.184 (7.5 ns, global routes)
     - n/a
     - +0.100
     - 0 to 101 tracks
     - n/a
     - n/a
     - r17_speed_grade_global_routes.rst
   * - 18
     - 8e19700 (layout), 56c8e6d (fill)
     - Clean checkout, layout closed at 7.5 ns, sign-off of both grades, release bars
     - +0.712 (8.62 ns); -0.408 (7.5 ns)
     - 0; -5.383
     - +0.113
     - 0
     - see record
     - 853,657 cells, 4.27 mm2 core
     - r18_speed_grade_layout.rst
   * - 19
     - 6ce804a
     - Clean checkout, speed grade closed at 7.5 ns, sign-off of both grades, release bars
     - +0.236 (7.5 ns); +1.356 (8.62 ns)
     - 0
     - +0.113
     - 0
     - see record
     - 863,047 cells, 4.27 mm2 core
     - r19_speed_grade_closed.rst
   * - 20
     - b3813d7 to e24abf2
     - Trials on release 2.1's layout: clock tree, port timing, views, make
     - +0.393 (flow, best trial)
     - n/a
     - +0.113 (flow)
     - 0
     - n/a
     - release 2.1's
     - r20_release_2_1_findings.rst
   * - 21
     - 3e5434f, 820fd37
     - Clean checkouts to routing and sign-off of the speed grade, not released
     - +0.174 (7.5 ns, sign-off, 3e5434f)
     - 0
     - +0.112 (flow)
     - 0
     - n/a
     - see record
     - r21_leaf_balancing_trials.rst
   * - 22
     - 57cd055
     - Clean checkout, both grades in one call, release 2.2
     - +0.236 (7.5 ns); +1.356 (8.62 ns)
     - 0
     - +0.115
     - 0
     - 3 of 3 (sign-off DRC)
     - 868,659 cells, 4.27 mm2 core
     - r22_release_2_2.rst
   * - 23
     - f25f22b
     - Clean checkout, both grades in one call, release 2.2 recorded again
     - +0.236 (7.5 ns); +1.356 (8.62 ns)
     - 0
     - +0.115
     - 0
     - 3 of 3 (sign-off DRC)
     - 868,659 cells, 4.27 mm2 core
     - r23_release_2_2_one_call.rst
   * - 24
     - 9e66788 with one change to the routing stage
     - Trial: global routes priced by the router's forecast, to sign-off's
       slack check; not adopted
     - +0.296 (7.5 ns, slack check only)
     - 0
     - +0.115
     - 60 gcells (flow)
     - n/a
     - n/a
     - r24_forecast_pricing_trial.rst
   * - 25
     - f2cd4a9, on run 23's layout
     - Power breakdown of release 2.2 by group and unit, with unit idle
       shares; 52.76 mW at 116 MHz, 60.04 mW at 133 MHz
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r25_power_breakdown.rst
   * - 26
     - 34dd1e7, trial of the scan chain order
     - Trial: chains ordered from pad to pad, routed with and without the
       scan-input cut; the cut stays
     - +0.371 (7.5 ns, flow, with the cut)
     - 0
     - +0.126 (flow)
     - 67 tracks over the cut, with free tracks (flow)
     - 0 (router)
     - n/a
     - r26_scan_chain_order.rst
   * - 27
     - f5a30eb (layout inputs)
     - First layout of the clock-gated RTL, to sign-off's power and slack
       checks only; 34.8 mW at 116 MHz, 39.7 mW at 133 MHz
     - +0.260 (7.5 ns); +1.380 (8.62 ns)
     - 0
     - +0.115
     - 42 tracks over the cut, with free tracks (flow)
     - 0 (router)
     - n/a
     - r27_clock_gated_layout.rst
   * - 28
     - 948ed3a, b2467e0, 89a5a00
     - Three layouts of the mended RTL, to the routing stage's extraction,
       for the soft resets' clear-arc paths (make reset-arcs): 39, 1 and 0
       endpoints unclamped
     - +0.357, +0.268, +0.639 (flow, 7.5 ns)
     - 0
     - +0.120, +0.115, +0.120 (flow)
     - not read
     - not read
     - n/a
     - r28_soft_reset_trials.rst
   * - 29
     - 143059b (layout inputs of d703dc7)
     - Full sign-off of the mended, clock-gated RTL: SIGNOFF PASS in both
       grades; 38.9 mW at 133 MHz, 34.1 mW at 116 MHz; the standard grade's
       project steps did not run, and xcheck-routed failed (mended in RTL
       at a4c201d, not laid out)
     - +0.560 (7.5 ns); +1.355 (8.62 ns)
     - 0
     - +0.120
     - not read
     - 0 (router), 3 of 3 (sign-off)
     - 864,235
     - r29_mended_rtl_layout.rst
   * - 30
     - 86d68a6
     - Full sign-off of the head's RTL (release 3.0): SIGNOFF PASS in both
       grades; 40.2 mW at 133 MHz, 35.3 mW at 116 MHz; every project step
       of both grades ran and passed but check-layout (core_clk falling
       edge 0.361 ns)
     - +0.293 (7.5 ns); +1.147 (8.62 ns)
     - 0
     - +0.120
     - not read
     - 0 (router), 3 of 3 (sign-off)
     - 881,162
     - r30_head_rtl_layout.rst
   * - 31
     - 5977da5
     - Layout of the stale-drop event, stopped before sign-off: the flow's
       last timing read -0.408 ns at 7.5 ns (group buffer to merge)
     - -0.408 (flow, 7.5 ns)
     - not read
     - +0.257 (flow)
     - not read
     - 0 (router)
     - n/a
     - r31_stitch_drop_layout.rst
   * - 32
     - 4111eac
     - Full sign-off of the stale-drop event with the router's placement
       and repair settings (release 3.1): SIGNOFF PASS in both grades;
       40.2 mW at 133 MHz, 35.3 mW at 116 MHz; every project step of
       both grades ran and passed
     - +0.297 (7.5 ns); +0.857 (8.62 ns)
     - 0
     - +0.120
     - not read
     - 0 (router), 3 of 3 (sign-off)
     - 896,845
     - r31_stitch_drop_layout.rst
   * - 33
     - 31108d2
     - Full sign-off with one hold repair after the routing stage's leaf
       rounds and each leaf stepped by its driver: SIGNOFF PASS in both
       grades; 39.8 mW at 133 MHz, 34.9 mW at 116 MHz; 222 leaf buffers
       in the routing stage (1,007 in run 32), 2,051 hold buffers (3,270)
     - +0.352 (7.5 ns); +0.955 (8.62 ns)
     - 0
     - +0.111
     - not read
     - 0 (router), 3 of 3 (sign-off)
     - 876,900
     - r33_leaf_step_layout.rst
   * - 34
     - 7d5dd6f
     - Sign-off of run 33's layout, rebuilt from the same inputs, with the
       bench's BIST length checks: SIGNOFF PASS in both grades; 5 of 5
       planted faults caught; project steps not run again
     - +0.352 (7.5 ns); +0.955 (8.62 ns)
     - 0
     - +0.111
     - not read
     - 0 (router), 3 of 3 (sign-off)
     - 876,900
     - r34_bist_length_signoff.rst
   * - 35
     - 61a7516
     - Full sign-off with the TopMetal2 mesh pairs 5 um apart (kit rule
       TM2.bR, which runs 33 and 34 broke 27 times): SIGNOFF PASS in both
       grades with run 34's figures; every project step of both grades
       passed, ``make check-wide-space`` included
     - +0.352 (7.5 ns); +0.955 (8.62 ns)
     - 0
     - +0.111
     - not read
     - 0 (router), 3 of 3 (sign-off); TM2.bR 0 (own check)
     - 876,900
     - r35_top_mesh_spacing.rst

RTL freeze
----------

The RTL was frozen at commit 554cb40, after run 5. Its files under ``rtl/``
last changed in commit 61ad083, and runs 4 and 5 asked for no change to them.
Later runs use this RTL unless a commit names the report, review or failing
test that calls for a change.

Release 1.0
-----------

Release 1.0 is commit 1fabeeb, the sign-off of run 11 (commit 0c30639, whose
design files it leaves unchanged) with its recorded figures and layout
picture.

To rebuild release 1.0, check out commit 0c30639 into an empty folder and
run ``make signoff THREADS=8``.

Release 1.1
-----------

Release 1.1 is commit 5f29251: the metal-only ECO of run 13 on the 1.1 base
of run 12, signed off from a clean checkout of 20120d7 in run 14, with the
recorded figures of runs 12 and 14 and the ECO layout's picture. Commit
20120d7 builds both with ``make signoff`` (the ECO variant is the default);
``make signoff VARIANT=base`` signs off the base alone.

Release 1.2
-----------

Release 1.2 is commit 8a6171a: the 1.1 base of run 12 with both change
lists, the second tried in run 15, signed off from a clean checkout of
64c6d11 in run 16, with the recorded figures of runs 12 and 16 and the
layout's picture. Commit 64c6d11 builds it with ``make signoff``.

Release 2.0
-----------

Release 2.0 is commit 312e715: the layout of run 18, closed at 7.5 ns,
built from a clean checkout of 8e19700 with its GDS built again with the
fill of 56c8e6d, and signed off for the standard grade by the release bars
on 312e715. The speed grade rss_chip_133 stays open on setup (-0.408 ns at
7.5 ns, ``signoff/pending``). To rebuild the release, check out 312e715
into an empty folder beside the locked limits and run
``make signoff GRADE=116 THREADS=8``.

Release 2.1
-----------

Release 2.1 is commit b3813d7: the layout of run 19, closed at 7.5 ns and
built from a clean checkout of 6ce804a, signed off under both
configurations (the speed grade by ``make signoff GRADE=133``, the standard
grade by ``signoff run signoff/rss_chip.toml`` on the same layout), with the
recorded figures of run 19 and the layout's picture. The release bars of
both configurations gave ``SIGNOFF PASS`` on b3813d7. To rebuild it, check
out b3813d7 into an empty
folder beside the locked limits and run ``make signoff GRADE=133 THREADS=8``
and then ``make signoff GRADE=116 THREADS=8``.

To rebuild release 1.2, check out 64c6d11 and run ``make signoff THREADS=8``
there; it signs off the ECO layout of the standard grade.

Release 2.2
-----------

Release 2.2 is commit e974da6: the layout of run 23, closed at 7.5 ns and
built from a clean checkout of f25f22b by
``make signoff-grades THREADS=8 RECORD=1``, signed off under both
configurations in that one call, in which every project step passed but
the listed hand-off miss, with the recorded figures of run 23 and the
layout's picture. The release bars of both configurations gave
``SIGNOFF PASS`` on e974da6. To rebuild it, check out f25f22b into an empty
folder beside the locked limits, run the same command, then check out
e974da6 in that folder and run the release bars as the README gives them.
The same layout (the same DEF) was first recorded as 2a383f2, from run 22
at 57cd055.

Release 3.0
-----------

Release 3.0 is commit 335682b: the layout of run 30, closed at 7.5 ns and
built from a clean checkout of 86d68a6 by
``make -j2 signoff-grades THREADS=7 RECORD=1``, signed off under both
configurations in that one call, in which every project step passed but
the layout check's core_clk falling-edge skew, with the recorded figures
of run 30 and the layout's picture. The release bars of both
configurations gave ``SIGNOFF PASS`` over 31 checks on 335682b
(``runs/r30/release_133.txt`` and ``runs/r30/release_116.txt``). To
rebuild it, check out 86d68a6 into an empty folder beside the locked
limits, run the same command, then check out 335682b in that folder and
run the release bars as the README gives them.

Release 3.1
-----------

Release 3.1 is commit aad4a53: the layout of run 32, closed at 7.5 ns and
built from a clean checkout of 4111eac by
``make -j2 signoff-grades THREADS=7 RECORD=1``, signed off under both
configurations in that one call, in which every project step of both
grades passed, with the recorded figures of run 32 and the layout's
picture. The release bars of both configurations gave ``SIGNOFF PASS`` over
31 checks on 9fd5a58, which differs from aad4a53 in records and documents
only (``runs/r32/release_133.txt`` and ``runs/r32/release_116.txt``). To
rebuild it, check out 4111eac into an empty folder beside the locked
limits, run the same command, then check out aad4a53 in that folder and run
the release bars as the README gives them.

Release 3.2
-----------

Release 3.2 is commit 77a3df6: the layout of run 33, closed at 7.5 ns and
built from a clean checkout of 31108d2 by
``make -j2 signoff-grades THREADS=7 RECORD=1``, signed off under both
configurations in that one call, in which every project step of both
grades passed, with the recorded figures of run 33 and the layout's
picture. The release bars of both configurations gave ``SIGNOFF PASS`` over
31 checks on 1d50c9b, which differs from 77a3df6 in records and documents
only (``runs/r33/release_133.txt`` and ``runs/r33/release_116.txt``). To
rebuild it, check out 31108d2 into an empty folder beside the locked
limits, run the same command, then check out 77a3df6 in that folder and
run the release bars as the README gives them.

Later reads of run 32
---------------------

These read run 32's routed layout again, built from 4111eac and not rebuilt:
``make route-estimate`` from a checkout of 4111eac, and ``make
endpoint-path`` from one of 2c159ef, whose layout inputs equal 4111eac's.

.. list-table::
   :header-rows: 1

   * - Read
     - Result
     - Record
   * - ``make route-estimate`` with the speed grade's sign-off table
     - Five worst group buffer to merge paths within 31 ps of the
       extraction with the routing stage's values; 0.14 to 0.17 ns kind
       with the platform's
     - ``r32/route_estimate_133.txt``
   * - Hold repair by step, from the stages' logs
     - 555 at the tree stage, 294 at global route, 2,421 in the three leaf
       rounds on the extraction (run 30: 466, 381, 1,677)
     - ``tools/logs/runs_30_33_hold_repair.txt``
   * - ``make endpoint-path`` into the span_clk forward register's reset
     - +0.268 ns in the router at 7.5 ns (run 30: +0.556 ns); 19 repeaters
       from the reset synchronizer's mux (run 30: 10)
     - ``tools/logs/runs_30_33_recovery_path.txt``
