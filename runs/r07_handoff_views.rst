Run 7: hand-off views against sign-off
======================================

The hand-off views were rewritten from the final layout of run 5 with the
scripts of commit ca1e4ba and then compared, port by port, with the output of
run 5's sign-off in ``build/signoff/rss_chip``. The commands were these, each
with THREADS=8 on make's command line and confined to two cores:

.. code-block:: sh

   make -o build/flow/6_finish.odb -o build/flow/6_finish.gds THREADS=8 handoff
   make -o build/flow/6_finish.odb -o build/flow/6_finish.gds THREADS=8 handoff-case
   make -o build/flow/6_finish.odb -o build/flow/6_finish.gds THREADS=8 handoff-compare
   make -o build/flow/6_finish.odb -o build/flow/6_finish.gds THREADS=8 handoff-compare-case

A plain ``make handoff`` would have rerun the floorplan and every later stage,
because commit 1c7a369 changed ``flow/2_floorplan.tcl`` after the layout was
built. The ``-o`` options took the final database and GDS as they stood. The
layout is the one that sign-off judged in run 5, since its extraction gave
the same parasitics, value for value, as sign-off's.

Cause
-----

The views before this run came from the router's own extraction with the
platform's nominal rules at every corner, so the slow and fast SPEF carried
the same wires, 708.21 pF in all. That extractor also gave parasitics to the
50 nets from the bond pads to the pad cells (81 pF), which sign-off leaves
without, and about 2.3% more capacitance to the other nets. The models were
also written with the kit's revision of the standard-cell Liberty, while
sign-off times with the flow platform's, whose delay tables differ. Timed in a
top, the old slow model read the figure inputs' setup 0.69 to 0.72 ns worse
than sign-off and the span outputs' setup up to 0.18 ns better, and showed
hold misses on span_data[13] (-0.118 ns) and span_valid that sign-off does
not have.

Fix
---

Each corner is now extracted in OpenROAD with the platform's rules and the
technology LEF's cut resistances, as sign-off does, and its SPEF carries
C_UNIT 1.12 PF (slow), 1 PF (typical) or 0.88 PF (fast). The router reads that
SPEF back and writes the model with the platform's standard cells. The
router's extractor was also tried on the routed nets alone, with the LEF's cut
resistances. It gave 627.22 pF against sign-off's 612.85 pF on the same nets,
moved the compared ports' slack by up to 13 ps and the worst setup slack from
0.304 to 0.201 ns, so it was not used. The router's database holds cut
resistances of 2 ohm on Via1 to Via4, a tenth of the technology LEF's.

.. code-block:: text

   Parasitics: cut Via1 20.00 ohm
   Parasitics: slow_1p08V_125C: wrote build/handoff/rss_chip_slow_1p08V_125C.spef with C_UNIT 1.12 PF and the rules of /opt/orfs/flow/platforms/ihp-sg13g2/rcx_patterns.rules
   Views: slow_1p08V_125C: worst setup 0.304 ns, worst hold 0.283 ns
   compare: PASS slow_1p08V_125C: wire capacitance 686.40 pF (C_UNIT 1.12, 41079 nets), sign-off 686.40 pF
   compare: slow_1p08V_125C: largest residual 19.5 ps
   compare: typ_1p20V_25C: largest residual 6.4 ps
   compare: fast_1p32V_m40C: largest residual 2.0 ps
   compare: PASS, 246 of 246 port checks within tolerance

Apart from their date line, the three SPEF files equal the files in sign-off's
parasitics folder. The flat timing of the slow model session gave the same
worst setup and hold slack as sign-off, 0.304 and 0.283 ns.

Before and after
----------------

The old views were rebuilt from the scripts of commit 78533cb for this table
and timed in the same top. Differences are the views' slack minus sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Before
     - After
   * - Wire capacitance, slow
     - 686.40 pF
     - 708.21 pF
     - 686.40 pF
   * - Wire capacitance, fast
     - 539.31 pF
     - 708.21 pF
     - 539.31 pF
   * - Figure inputs, setup, slow
     -
     - -718 to -690 ps
     - -7.0 to -6.5 ps
   * - Figure inputs, hold, fast
     -
     - -47 to -35 ps
     - 0.0 to +0.2 ps
   * - Span outputs, setup, slow
     -
     - +153 to +176 ps
     - -146 to -136 ps
   * - Span outputs, hold, fast
     -
     - -435 to -426 ps
     - -66.2 to -65.3 ps
   * - Status outputs and fig_ready, setup, slow
     -
     - -1,240 to -1,103 ps
     - -1.0 to +1.6 ps

Comparison
----------

The span outputs lose the clock reconvergence credit that sign-off gives
their common core_clk path, 155.3 ps at the slow corner and 66.0 ps at the
fast one, because a Liberty arc cannot carry it. The comparison adds it back
before it applies the 25 ps tolerance. The rows below are a sample of the 246
checks in ``build/handoff/compare.txt``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Check
     - Sign-off (ns)
     - Views (ns)
     - Difference (ps)
     - With the credit (ps)
   * - slow
     - fig_data[0]
     - setup
     - 4.4943
     - 4.4875
     - -6.9
     - -6.9
   * - slow
     - fig_valid
     - hold
     - 0.7643
     - 0.7663
     - +1.9
     - +1.9
   * - slow
     - span_data[0]
     - setup
     - 5.9104
     - 5.7678
     - -142.7
     - +12.6
   * - slow
     - span_data[13]
     - hold
     - 0.7119
     - 0.5376
     - -174.3
     - -19.0
   * - slow
     - span_valid
     - setup
     - 6.2815
     - 6.1363
     - -145.3
     - +10.0
   * - slow
     - spi_cs_n
     - hold
     - 26.4028
     - 26.4140
     - +11.2
     - +11.2
   * - slow
     - fig_ready
     - setup
     - 1.4195
     - 1.4210
     - +1.6
     - +1.6
   * - fast
     - fig_data[0]
     - hold
     - 1.1453
     - 1.1454
     - 0.0
     - 0.0
   * - fast
     - fig_valid
     - hold
     - 1.1684
     - 1.1684
     - +0.1
     - +0.1
   * - fast
     - span_data[0]
     - hold
     - 2.2136
     - 2.1483
     - -65.3
     - +0.7
   * - fast
     - span_data[13]
     - hold
     - 2.0190
     - 1.9528
     - -66.1
     - -0.1
   * - fast
     - span_valid
     - hold
     - 2.0492
     - 1.9831
     - -66.1
     - -0.1
   * - fast
     - spi_cs_n
     - hold
     - 25.4846
     - 25.4860
     - +1.4
     - +1.4

``make handoff-compare-case`` failed as it must, on the typical wires read as
slow ones (612.85 against 686.40 pF), on fig_data[3] (+43.5 ps) and on the
two checks of span_valid. ``make handoff-case`` still fails on its model
without spi_miso.

Failed or unchecked
-------------------

- The agreement is within a few picoseconds at the fast and typical corners
  only. At the slow corner the span outputs stay within 19.5 ps after the
  credit and spi_cs_n's hold within 11.2 ps. In the hold check the slow model
  puts span_clk about 15 ps later than the routed layout, at a 10 pF and a
  12 pF load alike, so the load tables alone do not explain it. The cause was
  not found.
- The credit is read from sign-off's path reports, which list five paths of
  each group. All ten span paths listed at each corner had the same credit,
  and the comparison takes it for the other span outputs too.
- line_sync, swath_sync, rst_n and the scan-in paths of fig_data[7:0] to
  core_clk were not compared. The models read them 0.6 to 2.9 ns better than
  sign-off, because they drop set_max_delay -ignore_clock_latency.
- Only the functional mode was compared. The BIST and shift constraints, the
  abstract and the GDS were checked against the netlist's ports only, as
  before.
- A flat timing of rss_chip.v with the new SPEF, as a receiver would run it,
  was not tried.
