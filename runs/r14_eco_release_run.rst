Run 14: release run of the ECO layout
=====================================

Commit 20120d7 was cloned into an empty folder beside the locked limits and
built from synthesis with one call:

::

   make signoff VARIANT=eco RECORD=1 THREADS=8

The call built the base of run 12 (same routed DEF, SHA-256 equal), applied
the change list of run 13 with the ECO stage (same ECO DEF), merged, sealed
and filled its GDS, and signed off the ECO layout with
``signoff/rss_chip_eco.toml``. The run wrote the main figures to
``runs/signoff.csv``, which commit 5f29251 adds, with run 12's figures for the
base and the layout picture. The checkout was then moved to 5f29251, which
changes no input of any stage, and the release bars were run there:

::

   signoff run signoff/rss_chip_eco.toml --release -D layout=build/flow/7_eco -j 8 --out build/signoff/release

Verdicts
--------

The sign-off step of ``make signoff`` on 20120d7, in 67 minutes while
another run shared the machine for part of it::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  bench        17 of 17 items passed, 230 s
   PASS  electrical   28 of 28 items passed, 269 s
   PASS  slack        63 of 63 items passed, 280 s
   PASS  frozen       7 of 7 items passed, 311 s
   PASS  clocks       27 of 27 items passed, 385 s
   PASS  lvs          25 of 25 items passed, 2042 s
   PASS  gatesim      24 of 24 items passed, 2904 s
   PASS  mutants      2 of 2 items passed, 2977 s
   PASS  drc          3 of 3 items passed, 4005 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 61 s
   SIGNOFF PASS rss_chip-eco: 31 passed; not applicable: rebuilt, levels, record

The equivalence check proved the ECO netlist against the synthesized
netlist. Gatesim ran all twelve bench runs on the synthesized and the routed
ECO netlists, each from three random starts and from all ones (24 of 24).
The goal added for the ECO (worst setup slack of 1 ns or more) passed with
the five goals of the base.

The release bars on 5f29251, in 33 minutes at 8 threads::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 220 s
   PASS  lvs          25 of 25 items passed, 1611 s
   PASS  drc          3 of 3 items passed, 1687 s
   PASS  mutants      2 of 2 items passed, 1898 s
   PASS  gatesim      24 of 24 items passed, 1909 s
   PASS  faults       4 of 4 items passed, 78 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rss_chip-eco: 32 passed; not applicable: rebuilt, levels

The record check compared the run's figures with the ``runs/signoff.csv``
rows that the first run had written for rss_chip-eco, and every one lay
within its 2%.

Every step of ``make signoff`` passed (``signoff: every step passed``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Whole sign-off
     - SIGNOFF PASS, 31 checks
   * - Worst paths, and a cut report that must fail
     - listed below; the case failed as it must
   * - BIST power and IR drop
     - 57.1 mW, 0.29% (3.5 mV)
   * - Routed-layout check
     - 42 passed, 0 failed; 82 spare clusters, no spare in use beyond the one
       that the change list names; its six planted faults each failed
   * - Scan shift of the routed ECO netlist
     - ``scan: PASS, 8 chains over 5126 shift cycles``; the skipped-flop case
       failed
   * - Four-state check of the routed ECO netlist
     - passed, and its case failed
   * - Hand-off views and their check
     - pass; the view without spi_miso failed
   * - Views against sign-off, port by port
     - 246 of 246 port checks within 25 ps; largest residual 18.0 ps slow,
       8.5 ps typical, 3.7 ps fast; the nominal-wire case failed
   * - ECO stage's failing cases
     - all 8 refused with their own message, no database written

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12, base
     - Run 14, ECO
   * - Setup, worst over every mode, slow corner
     - +0.776 ns
     - +1.080 ns
   * - Hold, worst over every mode, fast corner
     - +0.039 ns
     - +0.039 ns
   * - Cells added, removed, resized, moved against the base
     - 
     - 0, 0, 0, 0; 27 nets rerouted
   * - Placed cells, cell area
     - 41,263, 817,458 um2
     - 41,263, 817,458 um2
   * - Wire length
     - 3.994 m
     - 3.993 m
   * - Power and IR drop, functional workload
     - 48.9 mW, 0.24%
     - 48.9 mW, 0.24% (2.9 mV)
   * - Power and IR drop, BIST
     - 57.1 mW, 0.29%
     - 57.1 mW, 0.29% (3.5 mV)
   * - core_clk register skew, slow corner (own target 0.3 ns)
     - 0.287 ns
     - 0.288 ns
   * - Coverage, lines and branches
     - 98.3%, 97.0%
     - 98.3%, 97.0%
   * - Mutants caught, all and control
     - 90%, 95%
     - 90%, 95%
   * - DRC markers counted
     - 0
     - 0

Worst paths of the ECO layout::

   slack ns  mode  group         startpoint -> endpoint
     1.0803  func  core_clk      u_core/u_group_buffer/read_index[1][0]$_DFFE_PN0P_ -> u_core/u_merge/pair_lane[0][5]$_DFF_PN0_
     1.1052  func  core_clk      u_core/u_group_buffer/g_group[2].lane[3][18]$_DFF_PN0_ -> u_core/u_merge/pair_lane[1][6]$_DFF_PN0_
     0.0395  func  span_clk_int  u_core/u_span_port/hold_word[9]$_DFFE_PN0P_ -> u_core/u_span_port/span_data[9]$_DFF_PN0_ (hold)
     0.0764  func  core_clk      u_core/u_active_list/write_data[60]$_DFFE_PN0P_ -> u_core/u_active_list/u_bank_1/u_macro (hold)

The worst setup paths still run from the group buffer to the merge, now
with 1.08 ns or more to spare. The worst hold path, in the span port on
span_clk_int, has 39 ps and lies outside the ECO.

Fill timing
-----------

``make fill-timing`` ran on this layout in the same checkout afterwards. Its
first attempt stopped in the annotation check on the first spare cell's open
output, which has no wire to annotate; commit 93450b4 counts such outputs
apart, and the second attempt ran through. The figures are an upper bound,
with every fill tile taken as grounded, and an estimate:

.. list-table::
   :header-rows: 1

   * - Figure, ns
     - Without fill
     - Kit's fill alone
     - All fill
   * - Setup, func and bist, slow corner
     - +1.080
     - +0.961
     - +0.910
   * - Hold, func and bist, fast corner
     - +0.040
     - +0.054
     - +0.046

One pin passes its load limit in this bound at the slow corner, with the
kit's fill and with all fill: max_cap15610/X, a drive-1 buffer that repair
left 188 um east of the group buffer register ``g_group[2].lane_valid[4]``
and that drives 450 um of wire back to ``_23728_``, at 0.311 pF against
0.300 pF. It is the same pattern as the driver that run 13 replaced. The
drive-4 spare of cluster x04_y14 lies 56 um away, so a second change list
can take the load. Sign-off reads the DEF without fill and passes every load
limit, so this stays an open estimate.
