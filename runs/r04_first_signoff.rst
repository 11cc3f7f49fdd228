Run 4: first full sign-off
==========================

The layout of commit ef10968 went from synthesis to GDS with seal ring and
fill, and the whole sign-off command ran on it (``signoff run
signoff/rss_chip.toml``, 8 threads, 49 minutes). Its verdict was SIGNOFF FAIL
with 27 checks passed and three failed: gatesim, drc and record.

An earlier attempt on the layout of commit 6e64eed stopped at its netlist: the
clock-tap buffers of the tree stage and their output nets had the same names,
so the written netlist could not be read back (``Cannot add cell
fig_test_chain_1 because a signal with the same name was already created``).
Its LVS also showed that the seal ring was square, 3,160 um on each side: the
kit's seal-ring script gives its width argument to the ring's vertical side.
Both were fixed before run 4.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack, every mode at three corners
     - pass
     - setup +0.460 ns (func and bist, slow), hold +0.084 ns (shift, fast)
   * - clocks, electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
     - clock slew 59 ps
   * - power and ir, functional workload
     - pass
     - 48.3 mW, 0.24% static drop
   * - power and ir, BIST run (``-D workload=test=bist -D power_mode=bist``)
     - pass
     - 56.4 mW, 0.30% static drop
   * - lvs, routing, antenna, grid, macros, placement
     - pass
     - 0 router violations
   * - equiv, rtl, structure, crossings, size
     - pass
     - 29,739 synthesized cells
   * - bench, coverage, mutants, goals
     - pass
     - lines 98.3%, branches 97.0%, mutants 26 of 30 and 19 of 20
   * - gatesim
     - fail
     - every run of the routed netlist from the first random start
   * - drc
     - fail
     - 636 markers (density rules and NW.b1)
   * - record
     - error
     - no runs/signoff.csv yet

The BIST power case ran on the same layout as its own run with ``--only
power,ir``.

Failures and fixes
------------------

``gatesim`` failed every run of the routed netlist from random start 1 with
``[0.0 ns, cycle 0] ERROR span word before any line sync``. At time 0 the
random start left span_valid high and span_clk rising before rst_n had
cleared them, and the bench judged that word. The synthesized netlist passed
only because its events came in another order. The bench now judges span
words only from 1 ns after rst_n first falls (commit 7a6234e). Runs bist and
workload of the routed netlist then passed from the same start.

``drc`` found two kinds of fault:

- NW.b1, 619 markers (1,600 before merging) along y = 906 um: macro rows 4 and
  5 stood back to back with 1.44 um between them, and the n-wells at their
  edges need 1.8 um of p-well between them. Row 4 now sits one cell row
  higher, 5.22 um from row 5 (commit 77e9415).
- Density: the kit's metal fill was run without its Activ and GatPoly step,
  which takes too long on this die, so Activ reached 30.3% of the chip against
  35% (AFil.g) and GatPoly 13.3% against 15% (GFil.g). Metal2 to Metal5 were
  0.02 to 2.8 points under their 25% minimum in 800 um windows over the macro
  rows (M2Fil.h to M5Fil.h, 14 windows).

The 1,179 Pad.fR markers where the bond pads meet their I/O cells are noted
by sign-off and not counted.

Report excerpt::

    FAIL  drc          3 of 11 items passed, 2909 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
            fail rule/M5Fil.h: 6 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio ...'
            fail rule/NW.b1: 619 of '5.1.NW.b1 : Min. PWell width between NWell regions ...'
    FAIL  gatesim      10 of 20 items passed, 1733 s
            fail final/test=workload: fails from seed1: BENCH FAIL span word before any line sync
    PASS  slack        63 of 63 items passed, 187 s
    PASS  lvs          25 of 25 items passed, 1394 s
    SIGNOFF FAIL rss_chip (not signed off): 27 passed; failed: gatesim, drc, record

Timing before and after
-----------------------

The flow's own report reads the core_clk pad about 0.9 ns later than
sign-off does, so its figures are pessimistic on port paths.

.. list-table::
   :header-rows: 1

   * - Path, slow corner
     - Commit 6e64eed
     - Commit ef10968
   * - Scan-in pins to their first flip-flop, func
     - -0.79 ns (two delay cells each)
     - +0.32 ns or better
   * - span_clk output in shift
     - -0.81 ns
     - +4.1 ns
   * - irq output
     - -0.44 ns (bist_fail)
     - -0.15 ns, flow's figure; met in sign-off

The scan-in delay cells came from hold repair in shift mode, where the tester
input could change 2 ns after the clock edge against a tree with 3.5 ns of
insertion delay. The tester now drives inputs from 8 to 12 ns after the edge
and strobes outputs 5 ns before the next one. The status registers are
clocked about 1 ns ahead of the core registers, listed in the configuration
as registers clocked apart for pin timing.

Not run or open
---------------

- The layout of commit 77e9415 (row spacing) has had timing sign-off only
  (setup +0.304 ns, hold +0.072 ns) and a run of the well rules.
- The project's own layout check failed one item: core_clk register skew at
  the slow corner is 0.327 ns against the 0.3 ns given to the tree builder.
  The late registers sit behind the RTL's clock gates, and a bound of 0.2 ns
  gave the same tree.
