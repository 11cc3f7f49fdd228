Run 33: leaf rounds with one hold repair
========================================

Run 32's routed layout holds 3,270 hold buffers, and its routing stage put
1,007 delay buffers into the core_clk leaves on the extraction. Two causes
were read from its logs (``tools/logs/runs_30_33_hold_repair.txt``):

- Each of the three leaf rounds repaired hold to 80 ps for its own clocks
  (1,200, 1,010 and 211 buffers), and the next round moved leaves again,
  so buffers outlived the skew that they were put in for.
- The ceiling test took every delay buffer as 0.1 ns. Routed and
  extracted, a drive-1 buffer adds 0.09 to 0.33 ns, the more the larger
  the leaf driver's input (up to 0.24 ns ahead of an inv_8, 0.33 ns ahead
  of an inv_16). The first round's leaves passed the latest register by up
  to 69 ps; 8 of the 10 registers later than 2.88 ns sat behind them, and
  the second round delayed 798 more leaves to follow.

Commit 31108d2 repairs hold once, after the last round, and takes each
leaf's step by its driver's size. The RTL, synthesis and the stages before
routing are unchanged, so the routing stage was tried on run 32's tree
stage first:

.. list-table::
   :header-rows: 1

   * - Routing stage, from run 32's tree stage
     - Leaves delayed by round
     - Hold buffers
     - core_clk registers, flow
     - Setup, hold, flow
   * - Run 32
     - 194, 798, 15
     - 3,270
     - 2.624 to 2.929 ns
     - +0.268, +0.120 ns
   * - One hold repair after the rounds
     - 194, 751, 15
     - 2,270
     - 2.640 to 2.920 ns
     - +0.262, +0.115 ns
   * - And each leaf stepped by its driver (31108d2)
     - 188, 24, 10
     - 2,051
     - 2.616 to 2.866 ns
     - +0.366, +0.111 ns

A single step of 0.2 ns for all leaves was also tried; it delayed the same
leaves as 0.1 ns in the first round and changed nothing.

What ran
--------

A clean checkout of 31108d2, with ``build/`` an empty folder under
``/var/cache``, ran ``make -j2 signoff-grades THREADS=7 RECORD=1``. It made
the layout once, then the sign-off run and every project step of the speed
grade, and the standard grade's sign-off run beside the speed grade's
steps, followed by every project step of the standard grade. Nothing was
stopped by hand. The routing stage repeated the trial's last row exactly.
Beside the call, in the same folder, ``make picture`` drew the layout
after routing (``runs/r33_routed.png``).

Speed grade
-----------

::

   SIGNOFF PASS rss_chip_133: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32
     - Run 33
   * - Setup, worst, slow corner, 7.5 ns
     - +0.297 ns, reset recovery into the falling-edge span_clk forward
       register
     - +0.352 ns, fig_data[3] into the scan data pin of the same register;
       its reset recovery +0.395 ns; group buffer to merge +0.505 ns
   * - Hold, worst, fast corner
     - +0.120 ns
     - +0.111 ns
   * - Functional power, 133 MHz (target 54.0 mW at most)
     - 40.2 mW
     - 39.8 mW
   * - BIST power, 133 MHz
     - 50.2 mW
     - 49.8 mW
   * - IR drop, functional workload, VDD and VSS
     - 0.18% (2.2 mV), 0.12% (1.5 mV)
     - 0.18% (2.1 mV), 0.12% (1.4 mV)
   * - IR drop, BIST workload, VDD and VSS
     - 0.24% (2.9 mV), 0.16% (1.9 mV)
     - 0.24% (2.9 mV), 0.16% (1.9 mV)
   * - Cell area
     - 896,845 um2
     - 876,900 um2
   * - Coverage of lines and branches
     - 98.4%, 97.4%
     - 98.4%, 97.4%
   * - Mutants caught (bar 26 of 30), control logic
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20; the same survivors
   * - core_clk skew, slow corner (``make check-layout``)
     - 0.290 ns rising; 0.159 ns falling
     - 0.238 ns rising; 0.160 ns falling; ``check-layout`` passes 42 of 42
   * - Leaf delay buffers, tree stage and routing stage
     - 748 and 1,007
     - 748 and 222
   * - Hold buffers (``scripts/hold_buffer_sinks.py``)
     - 3,270 (2,348 on scan data pins alone)
     - 2,051 (1,401 on scan data pins alone, 550 on data pins alone)
   * - Flow against sign-off (``make correlate``)
     - 149 paths within 29 ps
     - 148 paths within 29 ps (register setup)
   * - Clear-arc paths of the soft resets (``make reset-arcs``)
     - 1,225 endpoints, none unclamped
     - 1,225 endpoints, none unclamped
   * - Scan capture, unknown bits (``make scan-routed``)
     - 160 of 8,356
     - 160 of 8,356
   * - Fill-timing bound (estimate, all fill grounded)
     - setup +0.242 ns, hold +0.121 ns
     - setup +0.304 ns, hold +0.111 ns
   * - Hand-off views against sign-off, port by port
     - func 285, bist 285, shift 270; largest residual 11.1 ps
     - func 285, bist 285, shift 270 of as many; largest residual 11.2 ps
       (span_data[10] hold)

Every project step of the speed grade passed, ``check-layout`` included
(``runs/r33/signoff_133.txt``, ``runs/r33/check_layout_133.txt``,
``runs/r33/reset_arcs_133.txt``).

The worst setup check is now the figure input into the forward register's
scan data pin, a half-cycle path in the functional mode that the routing
stage keeps from setup repair (``constraints/rss_chip_flow.sdc``). The
reset recovery into the same register gained 0.1 ns because the reset
synchronizer is clocked 98 ps earlier, no longer behind a second-round
leaf buffer; its reset path keeps the 19 repeaters of run 32
(``tools/logs/runs_30_33_recovery_path.txt``).

Standard grade
--------------

::

   SIGNOFF PASS rss_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32
     - Run 33
   * - Setup, worst, slow corner, 8.62 ns
     - +0.857 ns, reset recovery into the falling-edge span_clk forward
       register; group buffer to merge +1.483 ns
     - +0.955 ns, the same path; fig_ready output +1.230 ns; group buffer
       to merge +1.625 ns
   * - Hold, worst, fast corner
     - +0.120 ns
     - +0.111 ns
   * - Functional power, 116 MHz (target 47.5 mW at most)
     - 35.3 mW
     - 34.9 mW
   * - BIST power, 116 MHz
     - 44.1 mW
     - 43.8 mW
   * - IR drop, functional workload, VDD and VSS
     - 0.16% (1.9 mV), 0.11% (1.3 mV)
     - 0.16% (1.9 mV), 0.11% (1.3 mV)
   * - IR drop, BIST workload, VDD and VSS
     - 0.21% (2.5 mV), 0.14% (1.7 mV)
     - 0.21% (2.5 mV), 0.14% (1.7 mV)
   * - Flow against sign-off (``make correlate``)
     - 150 paths within 29 ps (register setup)
     - 149 paths within 29 ps (register setup)
   * - Clear-arc paths of the soft resets at 8.62 ns
     - 1,225 endpoints, none unclamped; 14 counted unclamped with clamp
       detection off
     - 1,225 endpoints, none unclamped; 7 counted unclamped with clamp
       detection off
   * - Fill-timing bound (estimate, all fill grounded)
     - setup +0.804 ns, hold +0.121 ns
     - setup +0.902 ns, hold +0.111 ns
   * - Hand-off views against sign-off, port by port
     - func 285, bist 285, shift 270 of as many; largest residual 11.1 ps
     - func 285, bist 285, shift 270 of as many; largest residual 11.2 ps
   * - DRC, LVS
     - 3 of 3, 25 of 25
     - 3 of 3, 25 of 25

Every project step of the standard grade passed too, ``check-layout``
included, on the same clock figures as the speed grade's
(``runs/r33/signoff_116.txt``, ``runs/r33/reset_arcs_116.txt``). The call
ended with ``signoff-grades: every step passed``. The twelve bench runs
took 34.4 s (speed grade) and 35.8 s (standard grade) of simulation,
against 42 to 43 s in run 32's sign-off runs, on the same RTL and bench.

Release bars
------------

In the same folder, checked out at 1d50c9b, which differs from 31108d2 in
records, documents and ``signoff/pending`` only, ``signoff run
signoff/rss_chip_133.toml --release -j 5 --out build/signoff/release_133``
and ``signoff run signoff/rss_chip.toml --release -j 5 --out
build/signoff/release_116`` were started side by side after the standard
grade's sign-off run. Both gave ``SIGNOFF PASS`` over 31 checks, the
recorded figures included (``runs/r33/release_133.txt`` and
``runs/r33/release_116.txt``).

After the call, ``make route-estimate`` read the new layout's five worst
group buffer to merge paths 0.22 to 0.33 ns strict with the routing
stage's values (``runs/r33/route_estimate_133.txt``), against 31 ps on run
32's layout, so that row of ``signoff/pending`` stays open.
