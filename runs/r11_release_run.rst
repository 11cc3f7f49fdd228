Run 11: release run
===================

Commit 0c30639 was cloned into an empty folder beside the locked limits and
built from synthesis with one call:

::

   make signoff RECORD=1 THREADS=8

Its routed DEF equals that of the layout with the strips closed in run 10's
record. The run wrote the main figures to ``runs/signoff.csv``, which commit
1fabeeb adds together with the layout picture. The checkout was then moved to
1fabeeb, which changes no input of any stage, and the release bars were run
there:

::

   signoff run signoff/rss_chip.toml --release -j 8 --out build/signoff/release

Verdicts
--------

The sign-off step of ``make signoff`` on 0c30639, in 55 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 147 s
   PASS  clocks       27 of 27 items passed, 341 s
   PASS  routing      6 of 6 items passed, 538 s
   PASS  lvs          25 of 25 items passed, 1316 s
   PASS  drc          3 of 3 items passed, 3304 s
   SIGNOFF PASS rss_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release bars on 1fabeeb, in 29 minutes at 8 threads::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1259 s
   PASS  lvs          25 of 25 items passed, 1648 s
   PASS  gatesim      20 of 20 items passed, 1755 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rss_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with the ``runs/signoff.csv``
that the first run had written, and every one lay within its 2%.

Every step of ``make signoff`` passed (``signoff: every step passed``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Whole sign-off
     - SIGNOFF PASS, 29 checks
   * - Worst paths, and a cut report that must fail
     - listed below; the case failed as it must
   * - BIST power and IR drop
     - 57.8 mW, 0.29% (3.5 mV)
   * - Routed-layout check
     - 39 passed, 0 failed; its four planted faults each failed
   * - Scan shift of the routed netlist
     - ``scan: PASS, 8 chains over 5126 shift cycles``; the skipped-flop case
       failed
   * - Four-state check of the routed netlist
     - passed, and its case failed
   * - Hand-off views and their check
     - 12 views pass; the view without spi_miso failed
   * - Views against sign-off, port by port
     - 246 of 246 port checks within 25 ps; largest residual 20.6 ps slow,
       8.0 ps typical, 3.4 ps fast; the nominal-wire case failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
   * - Setup, worst over every mode, slow corner
     - +0.654 ns
   * - Hold, worst over every mode, fast corner
     - +0.099 ns
   * - core_clk skew, slow corner (``make check-layout``)
     - 0.232 ns (3.462 to 3.694 ns)
   * - Power and IR drop, functional workload
     - 49.7 mW, 0.24% (2.9 mV)
   * - Cells
     - 29,739 synthesized, 40,474 placed, 804,501 um2
   * - Wire length
     - 3.74 m
   * - Coverage, lines and branches
     - 98.3% and 97.0%
   * - Mutants caught
     - 90% of all, 95% of control; survivors 11, 22, 26 and 97

Worst paths
-----------

``make worst-paths`` read sign-off's path reports of this run::

    slack ns  arrival ns  mode   group     startpoint -> endpoint
      0.6537     10.1321  func   core_clk  u_core/u_group_buffer/g_group[1].lane[4][19] -> u_core/u_merge/pair_lane[0][8]
      0.6537     10.1321  bist   core_clk  u_core/u_group_buffer/g_group[1].lane[4][19] -> u_core/u_merge/pair_lane[0][8]
      0.6838     10.1543  func   core_clk  u_core/u_group_buffer/g_group[1].lane[4][19] -> u_core/u_merge/pair_lane[0][5]
      0.6838     10.1543  bist   core_clk  u_core/u_group_buffer/g_group[1].lane[4][19] -> u_core/u_merge/pair_lane[0][5]
      0.6850     10.1445  func   core_clk  u_core/u_group_buffer/g_group[1].lane[4][19] -> u_core/u_merge/pair_lane[0][3]

The setup paths start at one group-buffer lane and end in the merge unit's
pair registers, at the slow corner. The lane register's output crosses the
core to the merge unit, and a size-1 buffer left by repair drives 239 fF of
that wire with a 1.23 ns slew and 1.0 ns of delay. The merge unit's compare
adds about 20 more cells. A stronger driver on that net is the first place to
look for more margin.

::

    slack ns  arrival ns  mode   group     startpoint -> endpoint
      0.0994      1.2291  func   core_clk  u_core/u_edge_store/right_fields[15] -> u_core/u_edge_store/right_fields[12]
      0.0994      1.2291  bist   core_clk  u_core/u_edge_store/right_fields[15] -> u_core/u_edge_store/right_fields[12]
      0.0994      1.2291  shift  core_clk  u_core/u_edge_store/right_fields[15] -> u_core/u_edge_store/right_fields[12]
      0.1033      1.2970  func   core_clk  u_core/u_bucket_heads/bank_data[1][3] -> u_core/u_bucket_heads/bank_data[1][5]
      0.1033      1.2970  bist   core_clk  u_core/u_bucket_heads/bank_data[1][3] -> u_core/u_bucket_heads/bank_data[1][5]

The hold paths, at the fast corner, are scan connections from one flop's
output to the next flop's scan input. They are timed in every mode, since
the scan input is a pin of the flop whatever scan_en holds. Their slack is
the 0.1 ns margin to which the flow's hold repair pads every endpoint.

Metal fill
----------

``make fill-timing`` on this run's GDS: the fill adds 29.0 pF to the signal
wires (5.1%), 9.4 pF of it from the project's own tiles, which now keep 1 um
from other metal (19.0 pF at 0.42 um in run 8). Taken as grounded, an upper
bound and an estimate, it moves the worst slack as follows:

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Without fill
     - Kit's fill alone
     - All fill
   * - func and bist, setup, slow
     - +0.654 ns
     - +0.463 ns
     - +0.428 ns
   * - shift, setup, slow
     - +5.566 ns
     - +5.418 ns
     - +5.388 ns
   * - every mode, hold, fast
     - +0.100 ns
     - +0.099 ns
     - +0.099 ns

No pin goes over its slew or capacitance limit with the fill, where run 8
found two.

Not checked
-----------

The flow repairs timing with the kit's standard-cell Liberty, while sign-off
and the hand-off views use the flow platform's copy, whose delay tables
differ. The fill timing takes the fill as grounded, an upper bound. The
comparison of the views leaves out the asynchronous inputs and the fig_data
scan-in paths, whose exceptions the model writer drops, and the bist and
shift modes.
