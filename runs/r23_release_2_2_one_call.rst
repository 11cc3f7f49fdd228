Run 23: release 2.2 recorded again from one call
================================================

A clean checkout of f25f22b, with ``build/`` an empty folder under
``/var/cache``, ran ``make signoff-grades THREADS=8 RECORD=1``: synthesis
and every layout stage once at eight threads, then the whole sign-off and
every project step under ``signoff/rss_chip_133.toml`` and then under
``signoff/rss_chip.toml``. Nothing in that folder was written by hand until
the call had ended. f25f22b changes no input of the layout since run 22's
57cd055, and the routed DEF came out byte for byte the same as run 22's, so
every layout figure of run 22 holds for this run; the figures below were
read from this run's own reports.

The call
--------

Every step of both grades passed but ``handoff-compare``, which fails in
both grades on the listed spi_cs_n removal miss of the functional and BIST
models (30.6 ps at the slow corner, against a tolerance of 25 ps). The
fixture that failed ``handoff-compare-case`` in run 22 is gone since
4d981ac: the cases are made from the build's own views, and in this call
they failed as they must in both grades. The call's last lines::

   eco-case: all 8 cases failed as they must
   signoff-grades: failed: handoff-compare (133), handoff-compare (116)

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
     - +0.115 ns
   * - Synthesized cells (sign-off's count), cell area, wire length
     - 29,740; 868,659 um2; 4.59 m
   * - Power and IR drop, functional workload, 133 MHz
     - 60.0 mW; 0.30% (3.6 mV)
   * - Power and IR drop, BIST, 133 MHz
     - 69.3 mW; 0.36% (4.3 mV)
   * - Routed-layout check (``make check-layout``)
     - 42 of 42; core_clk skew 0.238 ns slow, 0.154 ns fast
   * - Fill-timing bound (estimate, all fill grounded)
     - setup +0.172 ns, hold +0.110 ns
   * - Flow against sign-off, 150 paths (``make correlate``)
     - within 26 ps (span outputs), none over 50 ps
   * - Hand-off models against sign-off
     - func 284 of 285, bist 284 of 285, shift 270 of 270 over three
       corners; spi_cs_n removal 30.6 ps off at the slow corner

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
     - 52.8 mW; 0.26% (3.2 mV)
   * - Power and IR drop, BIST, 116 MHz
     - 61.0 mW; 0.32% (3.8 mV)
   * - Fill-timing bound (estimate, all fill grounded)
     - setup +1.292 ns, hold +0.110 ns
   * - Flow against sign-off, 150 paths
     - within 26 ps, none over 50 ps
   * - Hand-off models against sign-off
     - the same counts as the speed grade; spi_cs_n removal 30.6 ps off at
       the slow corner

Global routes against extraction
--------------------------------

In the same folder after the call, checked out at 8eef88c (which changes
no layout input; ``make -n layout`` lists no stage), ``make route-estimate
THREADS=8`` priced fresh global routes of this layout four ways. Estimate
less extraction of the slack on sign-off's five worst group buffer to merge
paths (ns):

.. list-table::
   :header-rows: 1

   * - Endpoint pair_lane
     - Sign-off slack
     - Platform's values
     - Routing stage's values
     - Forecast
     - Forecast after the routing stage's values
   * - [0][6]
     - +0.236
     - +0.274
     - +0.058
     - -0.041
     - -0.117
   * - [0][12]
     - +0.258
     - +0.249
     - +0.033
     - -0.038
     - -0.113
   * - [0][10]
     - +0.264
     - +0.553
     - +0.322
     - -0.136
     - -0.187
   * - [0][4]
     - +0.269
     - +0.266
     - +0.052
     - -0.049
     - -0.125
   * - [0][15]
     - +0.281
     - +0.452
     - +0.280
     - -0.143
     - -0.196

The routing stage uses its own values, so the figure of record stays three
paths within 58 ps and two 0.28 and 0.32 ns kind. The forecast's
capacitance is the same at both corners (a ratio of 1.000 on the paths'
nets, against the extraction's 1.273), and its launch and capture clocks
arrive 0.18 to 0.19 ns early. Run 24 tries it in the routing stage.

The fit at the end of each table, nominal fF per um on the detailed routes
of 41,912 signal nets:

.. list-table::
   :header-rows: 1

   * - Values
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - Routing stage
     - 0.1700
     - 0.1610
     - 0.1710
     - 0.1430
     - 0.1220
   * - Fitted over every net
     - 0.1856
     - 0.1777
     - 0.1720
     - 0.1471
     - 0.1255
   * - Fitted over the 4,371 nets of 200 um and more, by length
     - 0.2015
     - 0.1625
     - 0.1780
     - 0.1357
     - 0.1263

Against the routing stage's values the extraction reads nets of 400 to
800 um 11.9% higher, and nets of 20 to 200 um 2.6 to 5.3% lower. The
routing stage's values came with c10bc51, whose figures were read on the
layout of the clean checkout of 3e5434f (run 21).

Hand-off trace
--------------

In the same folder after the call, ``make handoff-trace THREADS=8`` timed
the spi_cs_n removal check flat in both timers; the figures are in the
Hand-off views document, section "The spi_cs_n removal miss". OpenROAD
reads sign-off's slack at every corner, and with the router's slews at the
two case-analysis cells it reads the router's within 0.2 ps.

Release bars
------------

The records of this run were committed as e974da6, which changes no input
of the layout; in the same build folder, checked out at e974da6,
``make -n layout`` listed no stage. Then ``signoff run
signoff/rss_chip_133.toml --release -j 7 --out build/signoff/release_133``
and ``signoff run signoff/rss_chip.toml --release -j 7 --out
build/signoff/release_116`` ran side by side. Both gave ``SIGNOFF PASS``
over 31 checks (drc 3 of 3, lvs 25 of 25, slack 63 of 63, gatesim 24 of
24, record 19 of 19; frozen, rebuilt and levels not applicable). That is
release 2.2.

::

   SIGNOFF PASS rss_chip_133: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rss_chip: 31 passed; not applicable: frozen, rebuilt, levels
