Run 21: leaf balancing and global-route pricing from clean checkouts
=====================================================================

Three clean checkouts, each laid out at eight threads with
``make signoff-grades THREADS=8 RECORD=1``, and one trial layout at seven
threads, tried the fixes of run 20 at full size. None is a release: each
left a cause that the next one fixed. Figures marked "flow" are the routing
stage's own timing; "fresh" figures were read afterwards in a session of
their own on the stage's database and final extraction.

Steps
-----

#. **3e5434f** (leaf balancing after detailed routing, status outputs
   timed in repair). The routing stage read -0.538 ns on its first
   extraction and ended at +0.174 ns setup and +0.112 ns hold (flow); its
   rounds delayed 575, 18 and 0 leaves and read the core_clk registers from
   2.681 to 2.931 ns (derated). Sign-off under
   ``signoff/rss_chip_133.toml``: ``SIGNOFF PASS`` over 30 checks, setup
   +0.174 ns, the flow's figure to the picosecond. But a fresh session read
   the registers from 2.497 to 2.919 ns, and check-layout's clock check
   failed: 0.314 ns on the router's extractor, 0.402 ns on OpenROAD's. The
   call was stopped in the speed grade's project steps.
#. **Trial E1**, seven threads: 3e5434f with the estimate values given to
   every scene and the global routes priced by the extraction (c10bc51 in
   substance). The routing stage read -0.149 ns on its first extraction,
   against -0.538 ns, and ended at +0.253 ns setup and +0.115 ns hold
   (flow). Its rounds delayed 1,401, 455 and 35 leaves and read the span as
   0.284 ns (derated), but the check read 0.353 ns on the router's
   extractor and 0.370 ns on OpenROAD's.
#. **820fd37** (E1 and extraction read into the existing scenes). The
   stage's make was stopped by a mistaken kill while the routing stage ran;
   the stage ended on its own, and its database was read from its partial
   folder. Its rounds read the registers from 2.831 to 3.115 ns (flow);
   fresh, 2.543 to 2.932 ns. A probe on that database showed why: once a
   net has a global-route estimate, a parasitics file read into the same
   scene leaves the estimate in place, so after 820fd37 the whole stage
   after detailed routing timed global routes. With the scenes defined
   again, as before, the old scenes stay timed beside the new ones and a
   pin's arrival takes the worse of both: that is what misled the leaf
   balancing of 3e5434f and E1.
#. **57cd055** reads the leaf arrivals in OpenROAD, on the DEF and the
   slow extraction alone, and defines the scenes anew on each extraction
   again. This is run 22.

Global routes against extraction
--------------------------------

``make route-estimate`` on the layout of 3e5434f, with the five worst group
buffer to merge paths picked on its extraction (sign-off's worst five were
the same endpoints). Global routes were made afresh on the routed
placement. The columns give the estimate less the extraction, in ns; a
positive slack difference reads the path more kindly.

.. list-table::
   :header-rows: 1

   * - Path (endpoint pair_lane)
     - Extraction slack
     - Platform values: slack, data
     - Extraction's values: slack, data
   * - [0][11]
     - +0.174
     - +0.388, -0.385
     - +0.106, -0.111
   * - [0][15]
     - +0.197
     - +0.435, -0.424
     - +0.146, -0.146
   * - [0][9]
     - +0.206
     - +0.332, -0.323
     - +0.074, -0.068
   * - [0][12]
     - +0.209
     - +0.421, -0.427
     - +0.109, -0.130
   * - [0][5]
     - +0.221
     - +0.311, -0.302
     - +0.061, -0.054

Net by net, the paths' global routes are 3,630 to 3,900 um long against
2,820 to 3,040 um detailed, with 2,360 to 2,570 um of the global routes on Metal5. With the
platform's values the estimate gives Metal5 0.086 fF/um and each via 2 ohm;
the extraction reads about 0.12 fF/um and 20 ohm. Most of what remains with
the extraction's values sits on one a22oi_1 net of 520 um, where the
estimate reads 84.6 fF against 106.5 fF extracted and the stage 205 ps
fast: long nets in the channel couple more than the fit over all nets.
Launch and capture clocks both read about 0.2 ns late on global routes and
cancel in these paths.

The stored global routes of a routed layout are not a fair estimate: on
the same layout they put 1,202 um of one net on Metal1 and read the paths
3.5 ns harshly. The table therefore routes afresh, as ``make route-global``
does.
