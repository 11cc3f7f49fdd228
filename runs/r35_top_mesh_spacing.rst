Run 35: TopMetal2 mesh pairs 5 um apart
========================================

The kit's rule TM2.bR asks 5 um between TopMetal2 lines where one is over
5 um wide and they run side by side for over 50 um. The mesh's TopMetal2
straps are 6 um wide and ran in VDD and VSS pairs 4 um apart, so each of
the 27 pairs broke the rule along its whole length. Sign-off's DRC passed
the layouts of runs 33 and 34: the kit's deck, which it runs, gives no
TM2.bR marker even on a pair 6 um wide and 4 um apart over 100 um, under
KLayout 0.30.8.

Commit 72a0191 sets the TopMetal2 pairs 5 um apart. The TopMetal1 pairs,
under no such rule, keep 4 um. Commit 61a7516 adds ``make
check-wide-space``, which measures the rule on the GDS, and its failing
case.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``make check-wide-space``
   * - Floorplan of 5fcf245 (runs 33 and 34), streamed with
       ``scripts/write_gds.py``
     - FAIL, 27 markers, one each 90 um from (1303.24, 416.78) up
   * - Floorplan of 61a7516, streamed the same way
     - PASS, no marker
   * - Run 35's final GDS, with seal ring and fill
     - PASS, no marker (289 TopMetal2 shapes, 280 of them wide)
   * - The case, three TopMetal2 pairs (``make check-wide-space-case``)
     - FAIL, 1 marker at (50.00, 8.00), on the pair 6 um wide and 4 um
       apart, as it must

What ran
--------

With ``build/`` an empty folder under ``/var/cache``, ``make
grades-layout THREADS=7`` made the layout of the working tree that was
then committed as 72a0191 and 61a7516, and ``make -j2 signoff-grades THREADS=7
RECORD=1`` at 61a7516 found every stage up to date and ran the sign-off
run and every project step of both grades on it. Beside the call,
``make picture`` drew the layout after routing
(``runs/r35_routed.png``). A layout of 5fcf245, started beside it, was
stopped by the machine when both routing stages together ran out of
memory, so only its floorplan was read.

The routing stage's rounds read as run 33's (core_clk registers 2.616 to
2.866 ns on the final extraction, +0.366 ns setup and +0.111 ns hold in
the flow), since nothing under TopMetal1 changed.

Results
-------

::

   SIGNOFF PASS rss_chip_133: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS rss_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed grade, 7.5 ns
     - Standard grade, 8.62 ns
   * - Setup, hold
     - +0.352, +0.111 ns
     - +0.955, +0.111 ns
   * - Functional and BIST power
     - 39.8 mW, 49.8 mW
     - 34.9 mW, 43.8 mW
   * - IR drop, functional, VDD and VSS
     - 0.18% (2.14 mV), 0.12% (1.45 mV)
     - 0.16% (1.88 mV), 0.11% (1.27 mV)
   * - IR drop, BIST, VDD and VSS
     - 0.24% (2.86 mV), 0.16% (1.92 mV)
     - 0.21% (2.51 mV), 0.14% (1.69 mV)
   * - DRC, LVS
     - 3 of 3, 25 of 25
     - 3 of 3, 25 of 25
   * - Bench on the RTL, both netlists
     - 12 of 12 (47.0 s), 24 of 24
     - 12 of 12 (55.7 s), 24 of 24
   * - Lines, branches; mutants, all and control; planted faults
     - 98.4%, 97.4%; 26 of 30, 19 of 20; 5 of 5
     - 98.4%, 97.4%; 26 of 30, 19 of 20; 5 of 5
   * - core_clk skew, slow corner (``make check-layout``)
     - 0.238 ns rising, 0.160 ns falling; 42 of 42
     - the same; 42 of 42
   * - ``make check-wide-space``
     - no marker
     - no marker

The sign-off figures of both grades in ``runs/signoff.csv`` equal run
34's to the last digit, and the project steps' figures read as run 33's
record gives them. Every project step of both grades passed, and the call ended with
``signoff-grades: every step passed``. The surviving mutants are run
33's (0, 4, 10, 27 and 96).

Excerpts: ``runs/r35/signoff_133.txt``, ``runs/r35/signoff_116.txt`` and
``runs/r35/wide_space.txt``.
