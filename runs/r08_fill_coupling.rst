Run 8: timing with the metal fill
=================================

Sign-off times the routed DEF, which holds none of the metal fill that the GDS
step adds. This run gives the fill's effect on slack a figure. It read the GDS
that ``make gds`` built for run 6 (commit a9257dc, whose DEF and database
equal run 5's) and used the scripts of commit 8551d1b:

.. code-block:: sh

   make fill-timing THREADS=8 FILL_TIMING_LAYOUT=RUN6/build/flow/6_finish
   make fill-timing THREADS=8 FILL_TIMING_LAYOUT=RUN6/build/flow/6_finish \
     FILL_TIMING_EXTRACTOR=router FILL_TIMING_CELLS=kit
   make fill-timing-case THREADS=8 FILL_TIMING_LAYOUT=RUN6/build/flow/6_finish

``RUN6`` stands for the checkout in which run 6 was built. The first call took
11.5 minutes on two threads, the second 2 minutes.

Method
------

Every rectangle of datatype 22 (the kit's FILL purpose) on Metal1 to
TopMetal2 was read from the GDS, 1,072,591 in all. They were added to the
routed DEF as the wires of one grounded special net, extracted with the
platform's rules as sign-off extracts, and timed in every mode at the slow
corner (capacitance times 1.12) and the fast corner (times 0.88). The same
sessions without fill reproduce run 6's sign-off figures exactly (setup
+0.304 ns, hold +0.072 ns, 612.85 pF and 8.52 Mohm in all), so the
default run stands on sign-off's footing: OpenROAD's extractor, the LEF's cut
resistances and the platform's standard-cell Liberty.

TopMetal1 and TopMetal2 fill is included, although no signal runs there,
because TopMetal1 tiles lie over the Metal5 signal wires. TopMetal1 fill alone
adds more capacitance than that of any other layer.

The fill was also extracted one layer at a time and split by origin: the
kit's filler (kit) and the project's own density fill of the short 800 um
windows (own). The kit's fill was timed alone as well.

Results
-------

Worst slack in ns, sign-off's footing (``openrcx_platform``). Bist gives
the same figures as func.

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Without fill
     - Kit's fill alone
     - All fill
     - Change
   * - func and bist, setup, slow
     - +0.304
     - +0.132
     - +0.029
     - -0.276
   * - shift, setup, slow
     - +5.327
     - +5.297
     - +5.289
     - -0.038
   * - func, bist and shift, hold, fast
     - +0.072
     - +0.070
     - +0.072
     - -0.001
   * - func, bist and shift, hold, slow
     - +0.283
     - +0.277
     - +0.278
     - -0.005

The router's own extractor with the kit's cell library (``router_kit``)
starts lower, at +0.014 ns, and loses 0.302 ns of setup slack to the fill
(-0.289 ns). Its hold slack moves by 0.001 ns.

Setup keeps +0.029 ns in the worst case, so the margin nearly goes. Hold does
not move. With the fill the slow corner also has two register outputs over
their 0.300 pF capacitance limit, which sign-off checks:

.. code-block:: text

   new capacitance   0.3131 over 0.3000  u_core/u_group_buffer/g_group[0].lane[3][20]$_DFF_PN0_/Q
   new capacitance   0.3014 over 0.3000  u_core/u_group_buffer/g_group[0].lane[3][23]$_DFF_PN0_/Q

Capacitance added to the 41,079 signal nets, unscaled, from 612.9 pF without
fill. The layers' figures add to more than the total, because the fill of one
layer screens the wires from the fill of the next.

.. list-table::
   :header-rows: 1

   * - Fill
     - Area (mm2)
     - Added (pF)
     - Share
   * - Metal1
     - 0.89
     - 0.55
     - 0.09%
   * - Metal2
     - 1.70
     - 5.03
     - 0.82%
   * - Metal3
     - 0.87
     - 7.76
     - 1.27%
   * - Metal4
     - 0.89
     - 8.33
     - 1.36%
   * - Metal5
     - 0.96
     - 8.56
     - 1.40%
   * - TopMetal1
     - 1.65
     - 9.35
     - 1.52%
   * - TopMetal2
     - 1.62
     - 1.17
     - 0.19%
   * - The kit's fill
     - 7.87
     - 21.60
     - 3.52%
   * - The project's fill
     - 0.71
     - 19.02
     - 3.10%
   * - All
     - 8.58
     - 39.43
     - 6.43%

The median net gains 2.5%, one net in ten 10.1% or more. The largest gain is
114.8 fF on net11776 (274.3 fF without fill).

Cause
-----

The worst paths run from the group buffer to the merge's pair lanes
(``u_core/u_merge/pair_lane[1][*]``). Their first stage is a buffer of size 1,
max_cap13822, that drives net13689 over 1.87 mm of Metal4 and Metal5 to one
gate. From the report of the worst path, without and with fill::

        1    0.253    1.597    1.228    4.628 ^ max_cap13822/X (sg13g2_buf_1)
        1    0.286    1.802    1.368    4.884 ^ max_cap13822/X (sg13g2_buf_1)

This stage and the slower edge it hands on take 0.18 ns of the loss. The rest
spreads over the path's other nets (52.6 fF added on its 42 nets in all). The
clock tree gains capacitance too. Its launch branch arrives 0.104 ns later,
and the capture branch gives most of that back by arriving 0.090 ns later.
The two capacitance misses are group-buffer flip-flops of size 1 that drive
2.1 mm of Metal4 and Metal5 each, over the same stretch of the die.

The project's own fill covers a tenth of the kit's area (0.71 mm2 by the log
of run 6's fill step) but adds almost as much capacitance, and it takes
0.103 ns of the setup loss (+0.132 ns with the kit's fill alone). Both fills
keep 0.42 um from drawn metal, the rule minimum. On Metal1 to Metal5 the kit
places 1 um and 3.5 to 4 um squares 1.5 to 2 um apart, and the project's fill
places 1 to 3 um squares 0.42 um apart.

Proposals for the fill steps, which this run did not change:

- Draw NoMetFiller (GDS 160/0) over the Metal4 and Metal5 wires of the nets
  from ``u_group_buffer`` to ``u_merge``, grown by 2 um, before the kit's
  filler runs. Both fill steps already subtract that layer on every metal, so
  no tile would then lie beside, over or under those wires. The density deck
  must confirm that the windows which hold them still reach 25%.
- Keep the project's own tiles 1 um or more from drawn metal rather than
  0.42 um, or fill its short windows to just over 25% rather than 30%.
- Apart from the fill, a stronger driver for net13689 and for the two
  flip-flops above would cut their share of the loss.

Limits
------

- Grounded fill is the upper bound. Floating tiles couple each wire to its
  neighbours through the tile, which the timing without crosstalk analysis
  does not see, and to ground less than a plate does.
- The extraction rules treat each tile as a wire. No field solver has checked
  them for 1 um squares.
- Only the layout of run 6 was measured. The balanced tree of commit fe185da
  gives another layout, which this run did not time.
- Sign-off reads no fill, so it was not run here. Without fill these
  sessions give its figures exactly, but every figure with fill is an
  estimate.
- The proposals were not tried. No fill was redrawn and no density or DRC
  deck was run.

Failing cases
-------------

``make fill-timing-case`` takes the Metal3 fill out of a copy of the GDS and
deletes the hold line from one timing report. Both must fail, and did::

   Case: Metal3 fill cleared in 5 cells, wrote build/fill_timing/case/no_metal3.gds
   Fill shapes: FAIL no fill shape on Metal3
   Fill timing: FAIL build/fill_timing/case/all.slow.func.txt has no hold section
   fill-timing: both cases failed as they must
