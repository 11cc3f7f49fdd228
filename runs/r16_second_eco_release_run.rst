Run 16: release run with both change lists
==========================================

Run 15's second change list was committed as 64c6d11 on top of 359c347, and
that commit was cloned into an empty folder beside the locked limits and
built from synthesis with one call:

::

   make signoff VARIANT=eco RECORD=1 THREADS=8

The call built run 12's base, applied both change lists with the ECO stage
(routed DEF equal to run 15's, SHA-256), and signed off the ECO layout with
``signoff/rss_chip_eco.toml``. Commit 6f1b83f merges 64c6d11 into the main
line, and commit 8a6171a adds the run's figures and the layout picture. The
checkout was then moved to 8a6171a, which changes no input of any stage, and
the release bars were run there:

::

   signoff run signoff/rss_chip_eco.toml --release -D layout=build/flow/7_eco -j 8 --out build/signoff/release

Verdicts
--------

The sign-off step of ``make signoff`` on 64c6d11, in 55 minutes::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  bench        17 of 17 items passed, 171 s
   PASS  electrical   28 of 28 items passed, 215 s
   PASS  slack        63 of 63 items passed, 231 s
   PASS  frozen       7 of 7 items passed, 234 s
   PASS  clocks       27 of 27 items passed, 293 s
   PASS  lvs          25 of 25 items passed, 2096 s
   PASS  gatesim      24 of 24 items passed, 2290 s
   PASS  mutants      2 of 2 items passed, 2311 s
   PASS  drc          3 of 3 items passed, 3072 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 55 s
   SIGNOFF PASS rss_chip-eco: 31 passed; not applicable: rebuilt, levels, record

The release bars on 8a6171a, in 31 minutes at 8 threads::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 220 s
   PASS  lvs          25 of 25 items passed, 1368 s
   PASS  gatesim      24 of 24 items passed, 1653 s
   PASS  mutants      2 of 2 items passed, 1711 s
   PASS  drc          3 of 3 items passed, 1766 s
   PASS  faults       4 of 4 items passed, 50 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rss_chip-eco: 32 passed; not applicable: rebuilt, levels

The record check compared the run's figures with the rss_chip-eco rows of
``runs/signoff.csv`` that the first run had written, and every one lay within
its 2%.

Every step of ``make signoff`` passed (``signoff: every step passed``): the
worst paths and their case, BIST power and IR drop (57.1 mW, 0.29%), the
routed-layout check (42 passed, 0 failed, 82 spare clusters with no spare in
use beyond the two that the change lists name, its six planted faults each
failed), the scan shift of the routed ECO netlist (``scan: PASS, 8 chains
over 5126 shift cycles``) and its case, the four-state check and its case,
the hand-off views and their case, the views against sign-off (246 of 246
port checks within 25 ps, largest residual 18.0 ps slow, 8.5 ps typical,
3.7 ps fast) and their case, and the ECO stage's eight failing cases.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14, first list
     - Run 16, both lists
   * - Setup, worst over every mode, slow corner
     - +1.080 ns
     - +1.081 ns
   * - Hold, worst over every mode, fast corner
     - +0.039 ns
     - +0.039 ns
   * - Cells added, removed, resized, moved against the base
     - 0, 0, 0, 0; 27 nets rerouted
     - 0, 0, 0, 0; 37 nets rerouted
   * - Spares in use
     - 1
     - 2
   * - Wire length
     - 3.993 m
     - 3.992 m
   * - Power and IR drop, functional workload
     - 48.9 mW, 0.24% (2.9 mV)
     - 48.9 mW, 0.24% (2.9 mV)
   * - Power and IR drop, BIST
     - 57.1 mW, 0.29% (3.5 mV)
     - 57.1 mW, 0.29% (3.5 mV)
   * - core_clk register skew, slow corner (own target 0.3 ns)
     - 0.288 ns
     - 0.287 ns
   * - Fill bound, setup and hold (estimate)
     - +0.910 ns, +0.046 ns
     - +0.909 ns, +0.046 ns (run 15, same DEF)
   * - Fill bound, pins over a slew or load limit
     - 1
     - none

The fill figures come from run 15, whose layout has the same DEF. Fill
timing is not a step of ``make signoff`` and was not repeated here.
