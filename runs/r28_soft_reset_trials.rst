Run 28: trial layouts of the soft-reset and line-order mends
============================================================

Four faults of the RTL were mended before release 3.0 was laid out again:
the span port's line tag, the soft resets at the port pins, the walk start
at G = 16 and the binner's swap during a stitch replay (Verification, bench
runs limits, resets, span_reset, geometry and bands). The soft resets now
assert through the data path of each domain's reset synchronizer, so they
act at a clock edge. Each register that such a reset clears then changes
through its clear-to-output arc, which the timer skips unless told
otherwise. These trials measured those paths on routed layouts before the
layout of the release.

What ran
--------

Each trial was ``make layout THREADS=8`` in a checkout of the commit named,
followed by ``scripts/reset_arcs.tcl`` (``make reset-arcs``) on its routed
base at 7.5 ns. The check walks each soft reset's buffer tree to the
registers it clears, times every path through their clear arcs into logic
outside the reset, and classes each endpoint as met, clamped (the reset
also reaches it as data) or unclamped.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - RTL
     - Unclamped endpoints, worst slack
     - Flow setup at 7.5 ns, hold
   * - 28a
     - 948ed3a
     - the four mends
     - 39 of 1,224; edge store bank 3 A_WEN -1.453 ns, register file
       response data -1.163 ns, register file write gate -0.567 ns,
       fig_ready -0.536 ns
     - +0.357, +0.120
   * - 28b
     - b2467e0
     - bank enables and status inputs gated by their source's reset
     - 1 of 1,224; fig_ready -0.037 ns
     - +0.268, +0.115
   * - 28c
     - 89a5a00
     - fig_ready lowered as data on the soft resets
     - none of 1,224 at 7.5 ns and at 8.62 ns; 24 clamped endpoints miss
       7.5 ns through the arcs
     - +0.639, +0.120

Cause and fix
-------------

The engine reset tree reaches its 5,864 registers about 4.5 ns after the
synchronizer's clock edge at the slow corner, so a value that a cleared
register passes on through its clear arc arrives late in the next cycle.
On 28a the unclamped endpoints were the memory pins of the edge store,
bucket heads and active list, the register file's read data and its write
clock gate (through SWEEP_BUSY), and fig_ready, whose register drove the
pad through its clear arc. The BIST sequencer's sweep input, the event
bits and the binner's trapezoid were already clamped.

Commit b2467e0 gates each memory bank's enable with the engine reset, so a
cleared request no longer matters to the macro, whose other pins count as
clamped by the enable, and gives the register file each status input at
its reset value while its source is in reset. Commit 89a5a00 clears
fig_ready at once on rst_n only, through a synchronizer of its own, and
lowers it as data on the soft resets, so that it changes at its
clock-to-output like any other fig_ready edge.

Not checked
-----------

Hold through the clear arcs is not checked; the asserting edge reaches
every register through the whole reset tree. The check reads the flow's own
extraction, not sign-off's. Sign-off's timer does not time the clear arcs,
so the check is a project step of ``make signoff``.
