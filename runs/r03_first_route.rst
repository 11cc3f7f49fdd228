Run 3: first routed layout and GDS
==================================

The placed design of commit 2c7482e went through the clock tree, routing and
finishing stages (flow/4_cts.tcl, 5_route.tcl, 6_finish.tcl) and the GDS
merge with seal ring and fill. The picture is ``rss_chip_routed.png``. The
figures below come from the finishing stage's own extracted report
(build/flow/6_finish.timing.rpt), not from the sign-off command, which has not
yet run on this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner
     - -0.57 ns
   * - Setup TNS, slow corner
     - -3.73 ns
   * - Worst hold, fast corner
     - +0.07 ns
   * - Global-route overflow
     - 0 edges short of tracks
   * - Router DRC markers
     - 0

The worst setup paths are the span_clk output (-0.57 ns, the forwarded clock
against core_clk through its pad at 10 pF), scan data pins timed in the
functional mode (read_pointer SCD, sweep_address SCD, -0.57 to -0.44 ns) and
the bist_fail output (-0.36 ns against a 0 ns output delay). The route stage
was edited afterwards (Metal1 capacitance, load margin) and has not been
rerun since, so these figures belong to the earlier scripts.
