Metal-only ECOs
===============

An ECO of rss_chip changes only metal and vias. It connects spare cells that
the routed base already holds, and moves loads onto their outputs. No cell is
added, removed, resized or moved, so the base layers of the masks stay as
they are. The base's RTL and flow scripts are left alone, so ``make`` still
rebuilds the base, and the ECO is applied to it by ``flow/7_eco.tcl``.

Spare cells
-----------

The placement stage puts clusters of spare cells on a grid over the logic
channels, and two more clusters at each of the merge, group buffer, stepper
and span emitter. Every cluster has the same cells, each with its inputs tied
and its outputs open.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
   * - ``nand2``
     - sg13g2_nand2_1
     - 2
   * - ``nor2``
     - sg13g2_nor2_1
     - 2
   * - ``inv``
     - sg13g2_inv_1
     - 2
   * - ``mux2``
     - sg13g2_mux2_1
     - 1
   * - ``aoi22``
     - sg13g2_a22oi_1
     - 1
   * - ``buf4``
     - sg13g2_buf_4
     - 1
   * - ``sdff``
     - sg13g2_sdfrbpq_1
     - 1

A spare is named ``spare_<cluster>_<kind>_<index>``, for example
``spare_x04_y07_nand2_1`` or ``spare_merge_0_buf4_0``. The cluster's tie
cells are ``spare_<cluster>_tiehi_<index>`` and ``spare_<cluster>_tielo_<index>``,
and they drive the nets ``spare_<cluster>_high_<index>`` and
``spare_<cluster>_low_<index>``. A spare is free while each of its signal
inputs is on a tie net of its own cluster and none of its outputs reaches
another pin. The spare flop's RESET_B is tied high, and all other inputs,
its clock included, low. ``build/flow/3_place.spares`` lists every spare
with its cell.

Change lists
------------

Each ECO is one text file in this folder, named ``NN_name.eco``, where ``NN``
gives the order in which the lists are applied. Every line holds one change.
A ``#`` starts a comment, which runs to the end of the line. Instances, pins
and nets are named as the timing reports print them (``u_core/u_merge/_123_/A``),
and a pin is its instance's name, a slash and the pin's name.

The two lists of release 1.2 lie in ``eco/release_1.2``. They name nets of
that release's base layout, so the stage never applies them to a later base.
To rebuild release 1.2, check out its own commit, where they still lie in this
folder.

.. list-table::
   :header-rows: 1

   * - Line
     - Change
   * - ``net NAME``
     - Creates a net that no base net has the name of.
   * - ``connect PIN NET``
     - Takes the pin off its net, if it has one, and puts it on ``NET``.
   * - ``disconnect PIN``
     - Takes the pin off its net.
   * - ``resize INSTANCE CELL``
     - Refused, because a new cell changes the base layers.

A change may touch these pins only:

- any signal pin of a free spare, or of a spare that an earlier line of the
  same list has connected,
- an input pin of any other cell, but only to move it to a net whose one and
  only driver is a spare's output.

The stage also refuses a list that names an instance, pin or net that the
base lacks, connects a spare that is already used (in the base, by another
list, or by an earlier line of the same list without a disconnect between),
leaves a signal input open, or gives a net a second driver. A spare's unused
inputs stay on their tie nets.

This list, written against one build of the base, has the spare drive-4
buffer of cluster x01_y12 take the six loads of ``rebuffer14902``, a drive-1
buffer whose input net is ``_09178_``:

.. code-block:: text

   # Stronger drive for the loads of rebuffer14902
   net eco_net14709

   # Drive the new net from the spare, in parallel with the weak buffer
   connect spare_x01_y12_buf4_0/A _09178_
   connect spare_x01_y12_buf4_0/X eco_net14709

   # Move the loads
   connect _30929_/B2 eco_net14709
   connect _30901_/A1 eco_net14709
   connect _30892_/A1 eco_net14709
   connect _30912_/A1 eco_net14709
   connect _30868_/A1 eco_net14709
   connect _30879_/A1 eco_net14709

The weak buffer keeps its output net, now without loads. Note that the
stage checks the rules of the change, not its logic. The equivalence check
of sign-off does that.

A change that the format cannot express can be written as ``NN_name.tcl``, a
Tcl file of database commands that the stage sources in its turn, with the
block in ``$block``. Its edits are held to the same rules as the lines above,
and to the placement check below.

Running an ECO
--------------

``make eco`` applies every list in this folder, in order, to the routed base
``build/flow/6_finish.odb`` and writes ``build/flow/7_eco.odb`` with its DEF,
Verilog netlist and GDS (seal ring and fill made as for the base). You can
apply other lists with ``ECO_LISTS``, for example
``make eco ECO_LISTS=eco/01_weak_loads.eco``. Before the stage runs, the
base is extracted at the slow and fast corner as sign-off extracts it, into
``build/flow/eco_parasitics``.

The stage runs in this order:

1. It reads the base and checks every line of every list against it.
2. It times the base in every mode at both corners on those parasitics, and
   again on the router's own extraction.
3. It makes the edits, and checks the rules on every pin whose net changed.
4. It destroys the wires of every net that gained or lost a pin, and routes
   them again, incrementally, on Metal1 to Metal5.
5. It compares the master, location and orientation of every instance, filler
   cells included, with the base, after the edits and again after routing.
6. It writes the layout, extracts it with the router's rules and times it.

A refused change stops the stage before it writes anything, with a line
``ECO: refused:`` that gives the reason and, for a line of a list, its file
and number. If the router leaves violations, the stage writes the layout for
you to inspect and fails. ``build/flow/7_eco.log``
shows the slack before and after, the pins that changed, and how many nets
were rerouted. Compare the ``ECO after`` lines with ``ECO before,
extracted``, which comes from the same extraction. The router's extraction
loads the pad nets that sign-off leaves bare, so its slack on port paths is
lower than sign-off's.

``make eco-case`` runs the stage on each change list in ``tests/cases/eco_*``.
Each one names the refusal that it must end with in a line ``# fails with:``,
and the target fails unless every case fails with its own message.

Signing off an ECO
------------------

The ECO variant has its own sign-off configuration,
``signoff/rss_chip_eco.toml``. It takes every check and limit of the base, and
its frozen check holds the ECO's layout to the base's DEF: the same cells in
the same places, the same ports and outline, and no change on TopVia1 to
TopMetal2, which carry the power mesh. The layout is given on the command
line, because the included configuration already names the base's:

.. code-block:: text

   make gds VARIANT=eco
   signoff run signoff/rss_chip_eco.toml -D layout=build/flow/7_eco --out build/signoff/rss_chip_eco

Its report gives the figures ``cells_added``, ``cells_removed``,
``cells_resized``, ``cells_moved`` (all 0 for a metal-only ECO) and
``nets_rerouted``.
