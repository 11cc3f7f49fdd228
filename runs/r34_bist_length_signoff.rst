Run 34: sign-off with the BIST length checks
============================================

A march whose two down elements start at address 0 reads and writes address
0 alone in each of them. A memory without faults still passes such a march,
so bist_fail stays low, and every bench run of commit 3aafc56 passed with
it. Only the run's length shows it: 3,600 cycles from the edge that takes
the start to bist_done, against 5,644.

Commit 7d5dd6f checks that length. Interface, Memory BIST gives the 5,644
cycles. The same_cycle and bist_edges runs require them exactly, and the
bist run fails a run that ends sooner than 5,644 cycles after the 24th
rising edge of spi_sclk. The fault is the patch
``tests/cases/bist_down_elements_from_zero.patch``, a planted fault of the
bist run.

Runs
----

Before the sign-off runs, the bench was run on the RTL with ``signoff run
signoff/rss_chip.toml --only design,bench -j 4``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - Unchanged
     - 12 of 12 runs pass; the BIST run takes 5,644 cycles.
   * - With the patch
     - bist, same_cycle and bist_edges fail: 3,605 cycles from the 24th
       edge, and runs of 3,600 cycles.
   * - G = 4 and G = 16, unchanged
     - bist, same_cycle and bist_edges pass, with runs of 5,644 cycles.

Run 34 rebuilt the layout from a clean checkout of 3aafc56 with ``make
grades-layout THREADS=7``; its inputs are those of run 33 (layout of
31108d2). Commit 7d5dd6f, which changes the bench, the model, a test case,
the sign-off configuration and documents only, was then checked out, and
``make signoff-run GRADE=133 THREADS=7 KEEP_LAYOUT=1`` and the same with
``GRADE=116`` ran side by side. The project steps of ``make
signoff-grades`` were not run again; their figures stay those of run 33.

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed grade, 7.5 ns
     - Standard grade, 8.62 ns
   * - Verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - Setup, hold
     - +0.352, +0.111 ns
     - +0.955, +0.111 ns
   * - Power
     - 39.8 mW
     - 34.9 mW
   * - Record check against run 33
     - 19 of 19 figures
     - 19 of 19 figures
   * - Bench runs on the RTL
     - 12 of 12, 53.9 s of simulation
     - 12 of 12, 51.9 s
   * - Bench runs on both netlists
     - 24 of 24 items
     - 24 of 24 items
   * - Lines, branches
     - 98.4%, 97.4%
     - 98.4%, 97.4%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Planted faults caught
     - 5 of 5
     - 5 of 5

The five surviving mutants are run 33's (0, 4, 10, 27 and 96). The planted
fault ``sweep_hidden_in_reset.patch`` now fails the bist_edges run first at
the length check, with a run of 5,130 cycles, which the hidden sweep makes
shorter; before, it failed when bist_done rose while ENGINE_RESET held the
run. Its bench binary from the faults check, run again with
``+max_errors=20``, still gives that failure later in the run.

The bench took 51.9 and 53.9 s of simulation against 34.4 and 35.8 s in run
33, over the 40 s at which sign-off notes that its netlist and mutant runs
slow down. The new checks end no run later than before, and the bench of
7d5dd6f alone took 52 s with ``-j 4``; what slowed the runs was not
measured.

Excerpts: ``runs/r34/signoff_133.txt`` and ``runs/r34/signoff_116.txt``.
