Run 24: global routes priced by the router's forecast (trial)
=============================================================

This trial is the third attempt at finding 3 of the release 2.1 review:
that a change judged at global routes is judged within about 100 ps of the
extraction on the speed grade's five worst group buffer to merge paths.
Run 22 priced global routes with capacitance per layer fitted over every
signal net, which leaves two of the five paths 0.28 and 0.32 ns kind
(runs/r22_release_2_2.rst). The long nets on those paths couple more than
the fit, and on run 22's layout nets of 400 to 800 um extract 12% above it
(``make route-estimate``, 9e66788). The router can instead foretell each
wire's capacitance from the extraction rules and the wires beside it
(``tools/estimate_rules.tcl``), so the trial prices the routing stage's
global routes that way.

What ran
--------

On a checkout of 9e66788, with run 22's tree-stage database (the same as
run 23's), ``flow/5_route.tcl`` and ``flow/6_finish.tcl`` ran from the
stage scripts at seven threads, not by make, with this change to the
routing stage and ``RSS_ESTIMATE_HOOK=tools/estimate_rules.tcl``::

   -set_global_route_rc
   +set estimate_hook [environment_value RSS_ESTIMATE_HOOK ""]
   +if {$estimate_hook ne ""} {
   +  source $estimate_hook
   +  puts "Route: global routes priced by $estimate_hook"
   +} else {
   +  set_global_route_rc
   +}

Then ``signoff run signoff/rss_chip_133.toml -D layout=build/flow/6_finish
--only slack`` and ``make route-estimate``. The layout stages of run 22 ran
at eight threads, so part of any difference may come from the count.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (fitted values)
     - Run 24 (forecast)
   * - Worst setup after repair on global routes (flow)
     - -0.780 ns
     - -0.114 ns
   * - Worst setup on the first extraction, before any repair there (flow)
     - -0.149 ns
     - -0.001 ns
   * - Global routes less first extraction, worst setup
     - -0.631 ns
     - -0.113 ns
   * - core_clk registers after leaf balancing, derated (flow)
     - 2.618 to 2.868 ns
     - 2.591 to 2.880 ns
   * - Setup, speed grade, sign-off's slack check
     - +0.236 ns
     - +0.296 ns
   * - Hold, sign-off's slack check
     - +0.115 ns
     - +0.115 ns
   * - Global-route gcells over capacity
     - 47
     - 60, all but one in the gap between active_list banks 0 and 1

``make route-estimate`` on the trial's layout, sign-off's five worst group
buffer to merge paths, estimate less extraction of the slack (ns):

.. list-table::
   :header-rows: 1

   * - Endpoint pair_lane
     - Sign-off slack
     - Routing stage's values
     - Forecast
     - Forecast after the routing stage's values
   * - [1][16]
     - +0.296
     - -0.053
     - -0.097
     - -0.249
   * - [0][12]
     - +0.321
     - +0.509
     - +0.531
     - +0.446
   * - [0][15]
     - +0.332
     - +0.598
     - +0.469
     - +0.388
   * - [0][10]
     - +0.337
     - +0.529
     - +0.521
     - +0.437
   * - [0][6]
     - +0.344
     - +0.543
     - +0.532
     - +0.449

The last four paths share net20211, a buf_2 at (1143, 2552) driving an
and4_1 at (1148, 2313), across the top SRAM row (active_list banks 0 and 1,
y 2340 to 2531). The global route takes 684 um through the 54-um gap
between the two banks; the detailed route takes 2,654 um, west round the
row's end at x 331, because the global routes already overfill that gap.
No pricing of a global route foretells that detour: on this net the
forecast reads 90.8 fF and 292 ohm against an extraction of 322.5 fF and
1,489 ohm, and the stage difference is -524 ps. Leaving out that stage,
the four paths' sums of stage differences come within 61 ps.

Findings
--------

- The forecast judges the layout's worst path far better at global routes
  (0.11 ns strict, against 0.63 ns), and the repair it steers left the
  first extraction 0.15 ns better and sign-off's setup 60 ps better.
- On sign-off's five worst paths it misses the aim on four, through one
  detour of the detailed router at a gap that the global routes overfill.
  On run 22's layout it read the five 0.04 to 0.14 ns strict (run 23).
- The forecast takes no corner scale (the paths' nets read 1.000 between
  slow and fast, against 1.273 extracted), and its resistance is about half
  the extraction's, so the clock arrives 0.17 to 0.19 ns early on both
  launch and capture.
- It is the router's own command, which ``tools/`` holds; the layout
  scripts keep to OpenROAD's.

The forecast is not adopted, and finding 3 stays open after three
attempts: the platform's values reaching every scene (run 21), the
extraction-fitted values (run 22), and this forecast. What limits the
estimate is named in the README: channel coupling on long nets, and the
detailed router's detours round the top SRAM row's middle gap, which the
global routes overfill.
