Run 25: power breakdown of release 2.2
======================================

Release 3.0 must take functional power from 52.8 to 47.5 mW at 116 MHz and
from 60.0 to 54.0 mW at 133 MHz on the same die. This run measures where
release 2.2's power goes before anything changes, and sets the list of
changes that the RTL and the clock tree take from it.

What ran
--------

``make power-breakdown GRADE=116`` and ``GRADE=133`` at f2cd4a9, each with
``BREAKDOWN_SIGNOFF`` set to the grade's sign-off folder of run 23 (the
clean-checkout call of release 2.2). The script reads that run's final
database, typical extraction and workload activity, prices every instance
as sign-off's power check does, and prices the registers once more with
their data pins held still, which leaves the power that their clock pins
take. The clock network is every buffer, inverter, clock gate and clock mux
between a clock pad and the register and macro clock pins. Its cells are
given to the unit that holds most of the registers below them. Both totals
equal sign-off's figure (52.76 and 60.04 mW), and ``make
power-breakdown-case`` shows that a short table fails.

The unit idle shares come from the workload run of the locked testbench
with a monitor bound into the RTL (``make unit-idle GRADE=116``, 4 s).

By group
--------

.. list-table::
   :header-rows: 1

   * - Group
     - 116 MHz
     - 133 MHz
     - Share
   * - Macros
     - 5.05 mW
     - 5.79 mW
     - 9.6%
   * - Clock network
     - 13.17 mW
     - 14.99 mW
     - 25.0%
   * - Register clock pins
     - 17.89 mW
     - 20.21 mW
     - 33.8%
   * - Register data
     - 0.48 mW
     - 0.54 mW
     - 0.9%
   * - Combinational logic
     - 1.12 mW
     - 1.24 mW
     - 2.1%
   * - Pads
     - 15.05 mW
     - 17.28 mW
     - 28.6%
   * - Total
     - 52.76 mW
     - 60.04 mW
     -

Nearly all register power is the clock pins': an ungated scan flip-flop
takes about 4.4 uW at 116 MHz whether it loads or not. The pads' 15 mW is
the output pads driving the 10 pF board load, 9.2 mW of it on span_clk,
and no change on the die reaches it. The target's 5.3 mW is therefore 14%
of the other 37.7 mW.

Of the clock network, the tree builder's 2,172 buffers take 9.09 mW, the
routing stage's 1,694 leaf-balancing buffers 2.35 mW, the tree stage's 674
leaf-balancing buffers 1.07 mW, the 40 chain buffers of the SRAM, divider,
status and test clock taps 0.60 mW, and the 30 clock gates 0.05 mW. The
1,391 hold buffers take 0.01 mW, since they sit on short data paths that
seldom switch.

By unit, 116 MHz
----------------

The synthesized netlist is flat, so its logic cells carry no unit name:
the 1.12 mW of combinational logic stands under the top.

.. list-table::
   :header-rows: 1

   * - Unit
     - Macros
     - Clock network
     - Register clock pins
     - Register data
     - Total
   * - active_list
     - 4.23
     - 2.21
     - 2.81
     - 0.14
     - 9.38
   * - span_port
     - 0.00
     - 2.50
     - 2.94
     - 0.06
     - 5.50
   * - edge_store
     - 0.50
     - 1.31
     - 1.93
     - 0.01
     - 3.75
   * - figure_port
     - 0.00
     - 1.12
     - 2.42
     - 0.07
     - 3.62
   * - stitch_list
     - 0.08
     - 1.05
     - 1.52
     - 0.00
     - 2.65
   * - merge
     - 0.00
     - 0.69
     - 1.00
     - 0.03
     - 1.72
   * - line_control
     - 0.00
     - 0.67
     - 0.98
     - 0.00
     - 1.65
   * - span_emitter
     - 0.00
     - 0.68
     - 0.86
     - 0.06
     - 1.60
   * - bucket_heads
     - 0.24
     - 0.54
     - 0.67
     - 0.00
     - 1.45
   * - register_file
     - 0.00
     - 0.56
     - 0.74
     - 0.00
     - 1.30
   * - trapezoid_assembler
     - 0.00
     - 0.36
     - 0.50
     - 0.01
     - 0.87
   * - stepper
     - 0.00
     - 0.23
     - 0.45
     - 0.04
     - 0.73
   * - bucket_walker
     - 0.00
     - 0.24
     - 0.34
     - 0.00
     - 0.58
   * - sort_network
     - 0.00
     - 0.42
     - 0.09
     - 0.01
     - 0.53
   * - bist_sequencer
     - 0.00
     - 0.18
     - 0.21
     - 0.00
     - 0.39
   * - binner
     - 0.00
     - 0.17
     - 0.20
     - 0.02
     - 0.38
   * - group_buffer
     - 0.00
     - 0.10
     - 0.12
     - 0.00
     - 0.22
   * - clock_reset, spi_slave, top
     - 0.00
     - 0.15
     - 0.11
     - 0.02
     - 0.28

All figures are in mW. The 133 MHz table is in
``build/power/rss_chip_133/breakdown.txt`` of the run and scales the same way.

Registers
---------

"New value" is the share of core cycles (fig_clk cycles in the figure
port) in which a register's output changes, from the workload's activity.
It bounds the share of cycles in which a register needs its clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Behind a clock gate
     - New value, mean
     - Under 5% of cycles
   * - sort_network
     - 2,359
     - 2,344
     - 0.03%
     - 2,359
   * - group_buffer
     - 1,593
     - 1,568
     - 0.01%
     - 1,593
   * - span_port
     - 695
     - 0
     - 0.90%
     - 674
   * - active_list
     - 634
     - 4
     - 2.05%
     - 580
   * - figure_port
     - 581
     - 0
     - 1.19%
     - 565
   * - edge_store
     - 404
     - 4
     - 0.09%
     - 404
   * - stitch_list
     - 305
     - 1
     - 0.00%
     - 305
   * - binner
     - 284
     - 258
     - 0.43%
     - 283
   * - merge
     - 219
     - 0
     - 1.30%
     - 194
   * - line_control
     - 203
     - 0
     - 0.00%
     - 203
   * - span_emitter
     - 195
     - 0
     - 3.09%
     - 158
   * - register_file
     - 149
     - 0
     - 0.00%
     - 149
   * - bucket_heads
     - 141
     - 2
     - 0.08%
     - 141
   * - stepper
     - 105
     - 0
     - 4.40%
     - 65
   * - trapezoid_assembler
     - 103
     - 0
     - 0.83%
     - 103
   * - bucket_walker
     - 73
     - 0
     - 0.25%
     - 73
   * - spi_slave
     - 72
     - 0
     - 0.02%
     - 72
   * - bist_sequencer
     - 42
     - 0
     - 0.00%
     - 42

The 640 read capture registers load on every cycle, but the macros are
enabled in 8 to 18% of cycles in the active list (reads and writes), about
1% in the edge store and bucket heads, and never in the stitch list during
this workload. The span port's 640 word FIFO registers and the figure
port's 512 FIFO registers each load only on a push to their own slot, one
in 32.

Unit idle shares
----------------

A unit idles in a cycle when it holds no valid data, its state machine
waits, and no macro of its own is enabled; ``build/power/unit_idle.txt``
gives each unit's rule. The run counts 96,245 cycles at 8.62 ns: 11,236
before the first line sync, 41 lines and 1,041 after the last. The first
30 lines ramp up to 480 spans, and the last 11 are full.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (RTL)
     - Idle share of a line, mean
     - Least
     - Most
     - Idle share of the run
   * - trapezoid_assembler
     - 117
     - 100.0%
     - 100.0%
     - 100.0%
     - 90.0%
   * - binner
     - 286
     - 100.0%
     - 100.0%
     - 100.0%
     - 90.0%
   * - edge_store
     - 400
     - 96.8%
     - 95.3%
     - 100.0%
     - 95.0%
   * - bucket_heads
     - 139
     - 99.8%
     - 99.5%
     - 100.0%
     - 96.3%
   * - stitch_list
     - 306
     - 100.0%
     - 100.0%
     - 100.0%
     - 100.0%
   * - bucket_walker
     - 73
     - 96.5%
     - 95.0%
     - 100.0%
     - 96.7%
   * - sort_network
     - 2,359
     - 96.5%
     - 95.1%
     - 100.0%
     - 96.8%
   * - group_buffer
     - 1,593
     - 4.0%
     - 0.0%
     - 100.0%
     - 16.0%
   * - merge
     - 219
     - 4.0%
     - 0.2%
     - 9.7%
     - 16.1%
   * - active_list
     - 630
     - 7.4%
     - 0.5%
     - 96.7%
     - 19.2%
   * - stepper
     - 105
     - 54.1%
     - 29.0%
     - 97.2%
     - 59.9%
   * - span_emitter
     - 195
     - 3.9%
     - 0.2%
     - 9.1%
     - 16.0%
   * - span_port
     - 695
     - 2.5%
     - 0.0%
     - 5.9%
     - 14.7%
   * - line_control
     - 203
     - 0.4%
     - 0.0%
     - 9.1%
     - 12.8%

The front end of the engine, from the assembler to the sorting network,
idles in 95 to 100% of every line once the swath is loaded: the walk and
sort of a line take about 70 cycles. The back end (merge, active list,
span emitter and span port) is busy in over 98% of a full line, since the
span port's one word every two cycles paces the pass, so no whole back-end
unit can be gated between passes. The line control and group buffer count
as busy only because they hold data or wait on a pass; no register of
theirs changes in 99.4% and 98.6% of line cycles.

Changes and estimated savings
-----------------------------

A register that a gate stops saves its clock pin and about half of its
share of the clock network, since the leaf buffers below a closed gate
stop too. At 116 MHz that is about 6 uW a register, times the share of
cycles in which the gate is closed. The estimates below use that rule, the
units' figures above, and the enable rates.

.. list-table::
   :header-rows: 1

   * - Change
     - Registers
     - Clock needed
     - Estimate at 116 MHz
   * - Read capture gates, enabled by the macro's registered read
     - 640
     - 1 to 9%
     - 3.9 mW
   * - Span port word FIFO, a gate for each slot
     - 640
     - 3%
     - 3.6 mW
   * - Figure port FIFO, a gate for each slot (fig_clk)
     - 512
     - 3%
     - 2.5 mW
   * - Line control and register file registers that load once a line or
       on a register write
     - up to 350
     - under 1%
     - up to 2.3 mW
   * - Front-end units gated while they idle: the assembler, bucket walker,
       and the edge store's and stitch list's registers beside the capture
       registers
     - about 460
     - under 5%
     - up to 3.5 mW
   * - core_clk tree designed for the floorplan, without most of the 2,368
       leaf-balancing buffers
     -
     -
     - 1.5 to 2.4 mW
   * - Sizing recovered on paths with over 1 ns of setup slack
     -
     -
     - 0.3 mW at most, since all logic takes 1.1 mW
   * - Total of the first three
     -
     -
     - 10.0 mW

The first three alone reach about twice the 5.3 mW that the 116 MHz target
needs and the 6.0 mW of the 133 MHz target, so the tree and sizing items
add margin rather than carry the target. The plan's named items read
differently here: the capture gates are worth about three times the plan's
1.2 mW, because a stopped register also stops the leaf buffers below its
gate, and the hold buffers are worth nothing, since they seldom switch.
These are estimates from one layout's figures, and each change is judged
at sign-off's power check on its own routed layout.

What was not measured
---------------------

The logic cells are not split by unit. The clock network's share of a unit
is by majority of the registers below each cell. The BIST workload was not
broken down.
