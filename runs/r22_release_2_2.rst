Run 22: release 2.2, both grades in one call
============================================

A clean checkout of 57cd055, with ``build/`` an empty folder, ran
``make signoff-grades THREADS=8 RECORD=1``: synthesis and every layout stage
once at eight threads, then the whole sign-off and every project step under
``signoff/rss_chip_133.toml`` and then under ``signoff/rss_chip.toml``.
Nothing in that folder was written by hand until the call had ended; the
clock-tree check and the estimate table below were read beside it, from
its files, into a folder of their own. Figures
marked "flow" are the routing stage's own; the rest come from sign-off's
reports of this run and from the project steps' output.

Routing stage
-------------

The tree stage is that of run 21's 820fd37 (the same inputs). The routing
stage read -0.149 ns setup on its first extraction, repaired it to
+0.243 ns, and balanced the core_clk leaves in three rounds on arrivals read
in OpenROAD:

.. list-table::
   :header-rows: 1

   * - Round
     - core_clk registers, derated (ns)
     - Leaves delayed
     - Setup, hold after the round (flow)
   * - 1
     - 2.440 to 2.871
     - 1,331
     - +0.243, +0.345 (slow); hold repair added 898 buffers
   * - 2
     - 2.535 to 2.867
     - 351
     - +0.236; 187 hold buffers
   * - 3
     - 2.616 to 2.868
     - 12
     - +0.236; 24 hold buffers
   * - final
     - 2.618 to 2.868
     - 
     - +0.236 (slow), +0.115 (fast hold)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Release 2.1 (run 19)
     - Release 2.2 (run 22)
   * - 1. core_clk skew, slow corner (``make check-layout``)
     - 0.339 ns on the router's extractor; failed
     - 0.238 ns on sign-off's extraction (0.203 ns on the router's, read on
       the routed database);
       passed, 42 of 42 checks
   * - 1. Speed grade setup, group buffer to merge (sign-off)
     - +0.236 ns
     - +0.236 ns
   * - 1. Hold, fast corner (sign-off)
     - +0.113 ns
     - +0.115 ns
   * - 1. Fill-timing bound, speed grade setup (estimate)
     - +0.077 ns
     - +0.172 ns; hold +0.109 ns
   * - 2. Port paths, flow against sign-off (``make correlate``)
     - 129 of 150 more than 50 ps off (router's extractor, run 20)
     - 150 paths, largest difference 26 ps (span outputs); none over 50 ps
   * - 2. Exceptions in ``constraints/rss_chip_flow.sdc``
     - scan inputs and status outputs
     - scan inputs into scan data pins, for a reason of their own
   * - 3. Global-route estimate less extraction, five worst group buffer to
       merge paths (slack)
     - +0.25 to +0.55 ns (platform's values on this layout)
     - +0.03 to +0.06 ns on three, +0.28 and +0.32 ns on two
   * - 4. Hand-off models
     - functional mode, 246 checks a grade
     - functional, BIST and shift at three corners; see below
   * - 5. Calls to sign off both grades
     - three make calls and one sign-off run by hand
     - one make call

Global routes against extraction
--------------------------------

``make route-estimate`` on this layout, with sign-off's five worst group
buffer to merge paths (estimate less extraction, ns):

.. list-table::
   :header-rows: 1

   * - Endpoint pair_lane
     - Sign-off slack
     - Platform values: slack, data
     - Extraction's values: slack, data
   * - [0][6]
     - +0.236
     - +0.274, -0.245
     - +0.058, -0.040
   * - [0][12]
     - +0.258
     - +0.249, -0.246
     - +0.033, -0.036
   * - [0][10]
     - +0.264
     - +0.553, -0.523
     - +0.322, -0.299
   * - [0][4]
     - +0.269
     - +0.266, -0.233
     - +0.052, -0.025
   * - [0][15]
     - +0.281
     - +0.452, -0.437
     - +0.280, -0.269

On paths [0][10] and [0][15] the difference sits on the a22oi_1 nets
``_02407_`` and ``_02402_`` (390 and 444 um routed): the estimate reads 73.0
fF where the extraction reads 86.3 and 95.8 fF, and the cell 134 and 224 ps
fast. Launch and capture clocks read 0.25 ns late on global routes and
cancel in these paths.

Speed grade
-----------

::

   SIGNOFF PASS rss_chip_133: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst, slow corner, 7.5 ns
     - +0.236 ns (func and bist), group buffer to merge
   * - Hold, worst, fast corner
     - +0.115 ns (span port to a lockup latch)
   * - Synthesized cells (sign-off's count), cell area, wire length
     - 29,740; 868,659 um2; 4.59 m
   * - Power and IR drop, functional workload, 133 MHz
     - 60.0 mW; 0.30% (3.6 mV) on VDD, 0.21% on VSS
   * - Power and IR drop, BIST, 133 MHz
     - 69.3 mW; 0.36% (4.3 mV) on VDD, 0.25% on VSS
   * - Fill-timing bound (estimate, all fill grounded)
     - setup +0.172 ns, hold +0.109 ns
   * - Flow against sign-off, 150 paths
     - within 26 ps

Standard grade
--------------

::

   SIGNOFF PASS rss_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst, slow corner, 8.62 ns
     - +1.356 ns (func and bist)
   * - Hold, worst, fast corner
     - +0.115 ns
   * - Power and IR drop, functional workload, 116 MHz
     - 52.8 mW; 0.26% (3.2 mV) on VDD, 0.19% on VSS
   * - Power and IR drop, BIST, 116 MHz
     - 61.0 mW; 0.32% (3.8 mV) on VDD
   * - Fill-timing bound (estimate, all fill grounded)
     - setup +1.292 ns, hold +0.110 ns
   * - Flow against sign-off, 150 paths
     - within 26 ps

Project steps
-------------

Both grades passed ``check-layout`` (42 of 42, core_clk skew 0.238 ns at the
slow corner, 0.154 ns at the fast one), ``correlate`` with its cases,
``path-classes``, the BIST power case, the routed scan and four-state
simulations, ``fill-timing`` and the ECO stage's refused change lists.
The call ended failed on two steps in each grade:

- ``handoff-compare``: spi_cs_n removal 30.6 ps off at the slow corner in
  the functional and BIST models, the listed miss (doc/handoff.rst); every
  other check of the nine models within 12.9 ps.
- ``handoff-compare-case``: the functional case was a fixed table of an
  earlier layout, whose one edit (fig_data[3]'s setup) came out within
  tolerance on this layout while the comparison failed the rest of the
  table. The cases are now made from the build's own views (4d981ac,
  which changes no layout input), and ``make handoff-compare-case`` for
  both grades was run again in the same folder after the call, checked out
  at 4d981ac: in both grades the cases failed as they must. ``make layout``
  there ran no stage.

The layout picture (``runs/rss_chip_routed.png``) was drawn from this run's
DEF by ``scripts/layout_picture.tcl`` and scaled to 600 pixels wide.

Record
------

``runs/signoff.csv`` holds the figures that the two sign-off runs recorded
(``RECORD=1``). The call's last lines::

   eco-case: all 8 cases failed as they must
   signoff-grades: failed: handoff-compare (133), handoff-compare-case (133), handoff-compare (116), handoff-compare-case (116)

Release bars
------------

The records of this run were committed as 2a383f2, which changes no input
of the layout; in the same build folder, checked out at 2a383f2,
``make layout`` ran no stage. Then ``signoff run signoff/rss_chip_133.toml
--release -j 7 --out build/signoff/release_133`` and ``signoff run
signoff/rss_chip.toml --release -j 7 --out build/signoff/release_116`` ran
side by side. Both gave ``SIGNOFF PASS`` over 31 checks (drc 3 of 3, lvs 25
of 25, slack 63 of 63, gatesim 24 of 24, record 19 of 19; frozen, rebuilt
and levels not applicable). That is release 2.2.

::

   SIGNOFF PASS rss_chip_133: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rss_chip: 31 passed; not applicable: frozen, rebuilt, levels
