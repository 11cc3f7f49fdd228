Runs 31 and 32: layout of the stale-drop event
==============================================

The RTL of release 3.0 dropped stitch copies that a swath_sync or band
switch cut from their replay without an event. Commit 5977da5 has the
stitch list report each drop, which sets LATE (Design review, K6). The
change is one pulse from the stitch list to the binner's LATE register, so
it was laid out again from synthesis.

Run 31: the first layout
------------------------

A clean checkout of 5977da5, with ``build/`` an empty folder under
``/var/cache``, ran ``make grades-layout THREADS=7``. The flow's last
timing read -0.408 ns of setup at 7.5 ns, on group buffer to merge paths,
so sign-off was not started. Run 30's layout, rebuilt from 86d68a6 at the
same thread count, came out at the flow's +0.292 ns, as recorded, so the
flow repeats, and the new netlist had placed worse.

.. list-table::
   :header-rows: 1

   * - Stage, worst setup at the slow corner
     - Run 30 (86d68a6)
     - Run 31 (5977da5)
   * - Placer's timing step
     - -1.04 ns
     - -3.38 ns, after moving 80 registers along late paths (7 in run 30)
   * - End of placement
     - -1.75 ns
     - -7.90 ns
   * - Tree stage, after repair
     - +0.057 ns
     - -1.785 ns; the repair stopped early, taking the target as out of
       reach
   * - Routing stage, final
     - +0.292 ns
     - -0.408 ns

Two causes were read from the logs (``tools/logs``). The placer's timing
step moves registers along long late paths, and on this netlist it moved
80 of them; the placement then ended 6 ns further from the target than run
30's, on group buffer to merge paths. Which registers moved is not logged.
The tree stage's setup repair then stopped after a few rounds, because its
first steps left the worst end over a tenth of the period short, and left
ends that it could have closed.

Each cause got a setting of the router in a hook under ``tools/``, sourced
by the stage (b17691e and e86c83d for repair, a7f9ce6 and 4111eac for
placement). They were judged on run 31's netlist at the tree stage and
through routing, the repair setting first and then both:

.. list-table::
   :header-rows: 1

   * - Flow
     - Tree stage
     - Routing stage, final
   * - Run 31, neither setting
     - -1.785 ns
     - -0.408 ns
   * - Repair goes on to the ends within reach
     - -0.058 ns
     - -0.190 ns
   * - Both, placement keeping registers in place as well
     - +0.126 ns
     - +0.268 ns (run 32)

With both settings, run 30's netlist reaches +0.133 ns at the tree stage
against +0.057 ns without them; it was not routed. A first call of
``make -j2 signoff-grades`` from a clean checkout of e86c83d, with the
repair setting alone, was stopped during routing once the second row had
shown that this flow would not close.

Run 32: what ran
----------------

A clean checkout of 4111eac, with ``build/`` an empty folder under
``/var/cache``, ran ``make -j2 signoff-grades THREADS=7 RECORD=1``. It made
the layout once, then the sign-off run and every project step of the speed
grade, and the standard grade's sign-off run beside the speed grade's
steps, followed by every project step of the standard grade. Nothing was
stopped by hand. Beside the call, in the same folder, ``make picture``
drew the layout after routing, and once the standard grade's sign-off run
had ended the folder was checked out at 9fd5a58, which differs from
4111eac in records and documents only, and the release bars were started
beside the standard grade's steps.

Speed grade
-----------

::

   SIGNOFF PASS rss_chip_133: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 32
   * - Setup, worst, slow corner, 7.5 ns
     - +0.293 ns, group buffer to merge
     - +0.297 ns, reset recovery into the falling-edge span_clk forward
       register; other logic +0.314 ns; group buffer to merge +0.363 ns
   * - Hold, worst, fast corner
     - +0.120 ns
     - +0.120 ns
   * - Functional power, 133 MHz (target 54.0 mW at most)
     - 40.2 mW
     - 40.2 mW
   * - BIST power, 133 MHz
     - 50.4 mW
     - 50.2 mW
   * - IR drop, functional workload, VDD and VSS
     - 0.19% (2.2 mV), 0.13% (1.6 mV)
     - 0.18% (2.2 mV), 0.12% (1.5 mV)
   * - Synthesized cells, registers, cell area
     - 26,822 cells, 8,357 registers; 881,162 um2
     - 26,765 cells, 8,357 registers; 896,845 um2
   * - Coverage of lines and branches
     - 98.4%, 97.4%
     - 98.4%, 97.4%
   * - Mutants caught (bar 26 of 30), control logic
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20; the same survivors
   * - core_clk skew, slow corner (``make check-layout``)
     - 0.238 ns rising; 0.361 ns falling, over the 0.3 ns bound
     - 0.290 ns rising; 0.159 ns falling; ``check-layout`` passes 42 of 42
   * - Flow against sign-off, 149 paths (``make correlate``)
     - within 27 ps
     - within 29 ps (register setup)
   * - Clear-arc paths of the soft resets (``make reset-arcs``)
     - 1,222 endpoints, none unclamped
     - 1,225 endpoints, none unclamped
   * - Scan capture, unknown bits (``make scan-routed``)
     - 256 of 8,356
     - 160 of 8,356
   * - Four-state simulation of the routed netlist (``make xcheck-routed``)
     - no control output unknown after reset
     - no control output unknown after reset
   * - IR drop, BIST workload, VDD and VSS
     - 0.24% (2.9 mV), 0.16% (2.0 mV)
     - 0.24% (2.9 mV), 0.16% (1.9 mV)
   * - Hold buffers (``scripts/hold_buffer_sinks.py``)
     - 2,524
     - 3,270 (2,348 on scan data pins alone)
   * - Fill-timing bound (estimate, all fill grounded)
     - setup +0.222 ns, hold +0.120 ns
     - setup +0.242 ns, hold +0.121 ns
   * - Hand-off views against sign-off, port by port
     - func 285, bist 285, shift 270; largest residual 13.7 ps
     - func 285, bist 285, shift 270 of as many; largest residual 11.1 ps
       (span_data[10] hold)

Every project step of the speed grade passed, ``check-layout`` included
(``runs/r32/signoff_133.txt``, ``runs/r32/check_layout_133.txt``,
``runs/r32/reset_arcs_133.txt``).

The falling edge now meets the bound because the eleven lockup latches
were placed on branches of near-equal delay. The tree and routing stages
still balance rising-edge sinks only, so the cause found in run 30 is
still in the flow.

Standard grade
--------------

::

   SIGNOFF PASS rss_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 32
   * - Setup, worst, slow corner, 8.62 ns
     - +1.147 ns, reset recovery into the falling-edge span_clk forward
       register
     - +0.857 ns, the same path; other setup +1.435 ns; group buffer to
       merge +1.483 ns
   * - Hold, worst, fast corner
     - +0.120 ns
     - +0.120 ns
   * - Functional power, 116 MHz (target 47.5 mW at most)
     - 35.3 mW
     - 35.3 mW
   * - BIST power, 116 MHz
     - 44.2 mW
     - 44.1 mW
   * - IR drop, functional workload, VDD and VSS
     - 0.16% (2.0 mV), 0.11% (1.4 mV)
     - 0.16% (1.9 mV), 0.11% (1.3 mV)
   * - IR drop, BIST workload, VDD and VSS
     - 0.21% (2.6 mV), 0.14% (1.7 mV)
     - 0.21% (2.5 mV), 0.14% (1.7 mV)
   * - Flow against sign-off (``make correlate``)
     - 150 paths within 31 ps
     - 150 paths within 29 ps (register setup)
   * - Clear-arc paths of the soft resets at 8.62 ns
     - 1,222 endpoints, none unclamped
     - 1,225 endpoints, none unclamped; 14 counted unclamped with clamp
       detection off
   * - Fill-timing bound (estimate, all fill grounded)
     - setup +1.052 ns, hold +0.120 ns
     - setup +0.804 ns, hold +0.121 ns
   * - Hand-off views against sign-off, port by port
     - func 285, bist 285, shift 270; largest residual 13.7 ps
     - func 285, bist 285, shift 270 of as many; largest residual 11.1 ps
   * - DRC, LVS
     - 3 of 3, 25 of 25
     - 3 of 3, 25 of 25

The recovery path into the span_clk forward register sets both grades'
worst slack. It is a half-cycle path (the register is clocked on the
falling edge), so at 8.62 ns it has 0.56 ns more than at 7.5 ns, and it
stands 0.29 ns lower than on run 30 at 8.62 ns, where it was also the
worst. Its cause was not traced.

Every project step of the standard grade passed too, ``check-layout``
included, on the same clock figures as the speed grade's
(``runs/r32/signoff_116.txt``, ``runs/r32/reset_arcs_116.txt``). The call
ended with ``signoff-grades: every step passed``.

Release bars
------------

In the same folder, checked out at 9fd5a58, ``signoff run
signoff/rss_chip_133.toml --release -j 5 --out build/signoff/release_133``
and ``signoff run signoff/rss_chip.toml --release -j 5 --out
build/signoff/release_116`` were started side by side after the standard
grade's sign-off run. Both gave ``SIGNOFF PASS`` over 31 checks, the
recorded figures included (``runs/r32/release_133.txt`` and
``runs/r32/release_116.txt``). Release 3.1 is aad4a53, which differs from
9fd5a58 in records and documents only. At a release of over 10,000 cells
sign-off leaves out the kit's extra DRC rules, which the sign-off runs of
the call above did run.

Not run or not checked
----------------------

- Run 30's netlist was not routed with the two new settings.
- The lower recovery slack into the span_clk forward register, and the
  growth of the hold buffers from 2,524 to 3,270, were not traced.
- The global-route estimate against the extraction was not measured.
