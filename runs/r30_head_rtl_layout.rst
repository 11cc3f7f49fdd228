Run 30: layout of the head's RTL, release 3.0
=============================================

This is the layout of release 3.0: the RTL of run 29 with a4c201d, which
clears the span pin domain's reset synchronizer on rst_n and again once the
core side is clear, so that a four-state simulation with rst_n low from
time zero no longer leaves span_valid and span_data unknown. No flow,
constraint or configuration file changed from run 29.

What ran
--------

A clean checkout of 86d68a6, with ``build/`` an empty folder under
``/var/cache``, ran ``make -j2 signoff-grades THREADS=7 RECORD=1``. It made
the layout once, then the sign-off run and every project step of the speed
grade, and the standard grade's sign-off run beside the speed grade's
steps, followed by every project step of the standard grade. Nothing was
started or stopped by hand.

Speed grade
-----------

::

   SIGNOFF PASS rss_chip_133: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 30
   * - Setup, worst, slow corner, 7.5 ns
     - +0.560 ns, fig_data[3] to a scan data pin; group buffer to merge
       +0.640 ns
     - +0.293 ns, group buffer to merge (func and bist); fig_data[3] to a
       scan data pin +0.354 ns
   * - Hold, worst, fast corner
     - +0.120 ns
     - +0.120 ns
   * - Functional power, 133 MHz (target 54.0 mW at most)
     - 38.9 mW
     - 40.2 mW
   * - BIST power, 133 MHz
     - 49.1 mW
     - 50.4 mW
   * - IR drop, functional workload, VDD and VSS
     - 0.16% (1.9 mV), 0.11%
     - 0.19% (2.2 mV), 0.13% (1.6 mV)
   * - IR drop, BIST workload, VDD and VSS
     - 0.22% (2.7 mV), 0.15%
     - 0.24% (2.9 mV), 0.16% (2.0 mV)
   * - Synthesized cells, registers, cell area
     - 26,913 cells, 8,357 registers; 864,235 um2
     - 26,822 cells, 8,357 registers; 881,162 um2
   * - Coverage of lines and branches
     - 98.4%, 97.4%
     - 98.4%, 97.4%
   * - Mutants caught (bar 26 of 30), control logic
     - 26 of 30, 19 of 20
     - 26 of 30 (86.7%), 19 of 20 (95%); the same survivors
   * - core_clk skew, slow corner (``make check-layout``)
     - 0.252 ns rising, 0.258 ns falling (12 registers)
     - 0.238 ns rising; 0.361 ns falling (11 registers), over the 0.3 ns
       bound, so ``check-layout`` fails
   * - Leaf-balancing buffers, tree stage and routing stage
     - 769 and 138
     - 1,472 and 436
   * - Hold buffers
     - 2,284
     - 2,524
   * - Flow against sign-off, 149 paths (``make correlate``)
     - within 25 ps
     - within 27 ps (span outputs)
   * - Fill-timing bound (estimate, all fill grounded)
     - setup +0.493 ns, hold +0.121 ns
     - setup +0.222 ns, hold +0.120 ns
   * - Clear-arc paths of the soft resets (``make reset-arcs``)
     - 1,224 endpoints, none unclamped
     - 1,222 endpoints, none unclamped; 163 counted unclamped with clamp
       detection off (the check's failing case)
   * - Hand-off views against sign-off, port by port
     - func 285, bist 285, shift 270
     - func 285, bist 285, shift 270 of as many; largest residual 13.7 ps
       (spi_cs_n hold)
   * - Scan capture, unknown bits (``make scan-routed``)
     - 128 of 8,356
     - 256 of 8,356
   * - Four-state simulation of the routed netlist (``make xcheck-routed``)
     - span_valid and span_data unknown in reset
     - no control output unknown after reset

Every project step of the speed grade passed but ``check-layout``. Its
clock check found the core_clk falling edge 0.361 ns wide at the slow
corner (0.230 ns at the fast corner). The eleven sinks of that edge are the
lockup latches between scan segments on different branches, which sit on
the clock of the segment that they follow. Ten of them lie within 0.175 ns
(2.769 to 2.944 ns). scan_lockup_7_0 comes at 3.131 ns, since its clock
runs through the capture clock gate of active_list bank 1 and a four-level
tree behind it; the leaf balancing of the tree and routing stages balances
rising-edge registers only, and leaves that latch late. The latch's own
paths keep over 5 ns of hold slack, and sign-off times every path through
it, but the bound of 0.3 ns on each clock edge is missed. Balancing the
falling-edge sinks too, or taking each lockup latch's clock from ahead of
the clock gate, is for the next layout.

Standard grade
--------------

::

   SIGNOFF PASS rss_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 30
   * - Setup, worst, slow corner, 8.62 ns
     - +1.355 ns
     - +1.147 ns, reset recovery into the falling-edge span_clk forward
       register (func and bist); group buffer to merge +1.413 ns
   * - Hold, worst, fast corner
     - +0.120 ns
     - +0.120 ns
   * - Functional power, 116 MHz (target 47.5 mW at most)
     - 34.1 mW
     - 35.3 mW
   * - BIST power, 116 MHz
     - not run
     - 44.2 mW
   * - IR drop, functional workload, VDD and VSS
     - 0.14% (1.7 mV), 0.10% (1.2 mV)
     - 0.16% (2.0 mV), 0.11% (1.4 mV)
   * - IR drop, BIST workload, VDD and VSS
     - not run
     - 0.21% (2.6 mV), 0.14% (1.7 mV)
   * - Flow against sign-off (``make correlate``)
     - not run
     - 150 paths within 31 ps (register setup)
   * - Clear-arc paths of the soft resets at 8.62 ns
     - not run
     - 1,222 endpoints, none unclamped; 3 counted unclamped with clamp
       detection off
   * - Fill-timing bound (estimate, all fill grounded)
     - not run
     - setup +1.052 ns, hold +0.120 ns
   * - Hand-off views against sign-off, port by port
     - not run (run 23: spi_cs_n removal 30.6 ps off)
     - func 285, bist 285, shift 270 of as many; largest residual 13.7 ps
       (spi_cs_n hold)
   * - DRC, LVS
     - 3 of 3, 25 of 25
     - 3 of 3, 25 of 25

Every project step of the standard grade passed but ``check-layout``, on
the same falling-edge skew as the speed grade's. The call ended with
``signoff-grades: failed: check-layout (133), check-layout (116)``.

Release bars
------------

In the same folder, checked out at 335682b, the commit that records this
run, ``signoff run signoff/rss_chip_133.toml --release -j 7 --out
build/signoff/release_133`` and ``signoff run signoff/rss_chip.toml
--release -j 7 --out build/signoff/release_116`` ran side by side. Both
gave ``SIGNOFF PASS`` over 31 checks, the recorded figures included
(``runs/r30/release_133.txt`` and ``runs/r30/release_116.txt``). At a
release of over 10,000 cells sign-off leaves out the kit's extra DRC rules,
which the sign-off runs of the call above did run.

Not run or not checked
----------------------

- The growth of the hold and leaf-balancing buffers since run 27 (1,244
  and 440) has not been traced. ``python3 scripts/hold_buffer_sinks.py
  build/flow/6_finish.v`` on this run's routed netlist gives 1,850 hold
  buffers that serve scan data pins alone, 529 that serve data pins alone
  and 145 that serve other pins or both; on the synthesized netlist, which
  has none, it fails as it must.
