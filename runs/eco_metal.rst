Metal revision 1: supply shapes at the die edge
===============================================

Releases 1.0 and 1.1 delivered layouts whose supply shapes stand past their dies. This record gives
the cause of each overhang, found before any change, the metal-only ECO stage that cuts back what
can be cut, the shapes that stay outside and why, the comparison of each level before and after,
and the sign-off runs of the delivered layouts A1, B1 and C1 (metal revision 1 of revisions A, B and
C).

Cause (run overhang-1)
----------------------

Run overhang-1 read revision A's final databases of every level at commit 65982be (the layout of
release 1.1, rebuilt from its committed files) and listed every supply wire, via shape and supply
pin box that stands past the die, by net, layer, shape type and edge. The new check of the
project's own (``scripts/check_die_shapes.py``, below) then read the GDS and the abstract LEF of
each level. The GDS listing includes the standard cells' own shapes, which the databases do not
hold.

The partitions have their core equal to their die: the first row sits on the south edge and the
last row ends on the north edge, and both outer rails are VSS. The top's rows fill the band above
the partitions, from 1.08 um above their north edges to the top's north edge, and its outer rail
there is VDD. All five partitions stand on the top's south edge, and banks 0 and 3 also on its west
and east edges.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 40

   * - Level, edge
     - Shapes
     - Past the die
     - What puts them there
   * - partitions, north and south
     - VSS rails on M1 and M2 (followpin), 18 nm wide
     - 9 nm
     - The rails follow the row edges, and the outer row edges are the die edges, so half of each
       outer rail lies outside.
   * - partitions, north and south
     - V1 arrays on the outer rails (2,058 cuts in a bank, 1,440 in the key-and-sort partition)
     - 9 nm
     - The cuts join the M1 and M2 rails and are as wide as they are.
   * - partitions, north and south
     - Via stacks from the outer M2 rail to each VSS M5 strap: V2 (9 nm), M3 pads (14 to 17 nm),
       V3 and V4 and M4 pads (12 nm), M5 pads (23 nm), and the grid generator's M3 patches between
       the pads (17 nm); 7 stacks an edge in a bank, 5 in the key-and-sort partition
     - up to 23 nm
     - Each stack is centred on the outer rail. Its pads take the enclosures of the via rules, so
       they reach past the rail.
   * - partitions, north and south
     - VSS M5 straps
     - 23 nm
     - The grid generator runs each strap over the M5 pad of the stack at its end, so the wire ends
       where the pad does.
   * - top, north
     - VDD rails on M1 and M2, V1 array (10,080 cuts), 56 via stacks to the VDD M5 straps, VDD M5
       straps
     - 9 to 23 nm
     - The same as in the partitions: the top's last row ends on its north edge.
   * - top, north and south
     - All 68 M7 straps (34 VDD, 34 VSS), which are also the top's supply pins
     - 9 nm
     - The grid generator extends the straps to the extent of the grid's rails, which is the core
       plus half a rail at each end. On the south edge no rail of the top lies there; the straps
       still reach 9 nm past it.
   * - top, south, west and east
     - The partitions' own shapes above
     - up to 23 nm
     - Each partition's overhang at its south edge is also outside the top's die, since the
       partitions stand on it. Their north overhangs lie inside the top, on the 1.08 um gap below
       the top's first row.
   * - every level, at each outer row
     - The standard cells' own drawing: GCut (22 nm), M1 rails, V0 and LISD (9 nm), LIG (8 nm),
       gate (5 nm), wells and selects
     - up to 22 nm
     - The kit's cells draw these past their cell boundary, across the rail that a cell shares with
       the next row. In an outer row that boundary is the die edge.

Nothing else stands outside. No signal wire, signal pin or clock tree shape does, and no shape
stands past the west or east edge of any level.

The cells' own drawing and the outer rails cannot be moved by a change to the metal above the
cells. The outer rows' VSS (and the top's outer VDD) reach the grid only through the outer rail,
its V1 array and the via stacks on it: the cells' rails of an outer row touch no other rail, and
every V1 and V2 cut on a rail is as wide as the rail and centred on it. Cutting those shapes back to
the die would leave a 9 nm wide rail under the minimum width of 18 nm and the outer row's supply
unconnected. Keeping every shape inside the die needs rows held back from the die edge by a floorplan
change, which moves every cell and is not a metal-only change.

The stage (A1)
--------------

Run metal-1 is ``make a1 revb revc THREADS=4`` at commit a99d38a, on the revision A layouts of run
overhang-1.

``flow/trim_supply.tcl`` runs on each level's revision A final database, the partitions first
and then the top with the partitions' A1 views (``make a1``, into ``build/a1/``, at the pinned
thread count of the layout stages). For each supply shape past the die it decides:

- a wire whose cut to the die keeps the layer's minimum width, and whose part outside no via pad of
  the same net draws, is cut back to the die edge;
- a wire whose cut would leave it under the minimum width is kept (the outer rails and the M3
  patches);
- a wire whose part outside a via pad of the same net also draws is kept, since cutting it would
  change no mask shape (the M5 straps in the stacks);
- a via is kept (the V1 arrays and the stacks on the outer rails).

Supply pin boxes are cut by the same rule. The stage then checks that both grids still reach every
supply pin, writes the database, DEF, netlist and SPEF, and runs the router's rule check; ``make``
then writes the abstract and timing views and the GDS as for the other stages. The stage's timing
before and after comes from the ECO timing script. ``build/a1/LEVEL/trim/shapes.txt`` lists every
shape with its action, and ``summary.txt`` the counts.

Result (run metal-1, commit a99d38a)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cut
     - Kept outside
     - Largest overhang after
   * - ``vxp_bank``
     - nothing
     - 2,269 supply shapes of the outer rails and their stacks
     - 23 nm (M5 pads of the stacks); cells 22 nm
   * - ``vxp_keysort``
     - nothing
     - 1,593 supply shapes of the outer rails and their stacks, and 8 VSS pin boxes of the outer
       rails on M1 and M2
     - 23 nm; cells 22 nm
   * - ``kopje_vxp``
     - 68 M7 straps and the 68 M7 boxes of the VDD and VSS pins, 9 nm at each end
     - 10,924 supply shapes of its north rail and stacks, and 4 pin boxes of that rail
     - 23 nm; cells 22 nm; the partitions' shapes on the south edge

The partitions' A1 databases therefore equal revision A's: their DEF, netlist and SPEF are the same
byte for byte. At the top the M7 straps and the supply pins now end on the die edges, in the
database, the DEF, the GDS and the LEF. The router's rule check gives 0 markers on every level after
the stage, as before it. Both grids reach every supply pin.

Revisions B1 and C1
-------------------

The timing ECO stages of revisions B and C are unchanged and now start from the A1 databases
(``START_ROOT`` is ``build/a1``). Their [frozen] start in the sign-off stays revision A's routed
DEF from the frozen flow, so that the count of changed cells and the frozen list cover every change
since netlist freeze. Revision B's stage changes no instance at any level, as before. Revision C's
stage repeats round 1 on the key-and-sort partition: 48 threshold swaps and 3 hold buffers, 0.30% of
16,873 logic cells, setup +9.5 ps on the stage's own timer. The banks and the top of revision C are
left as A1 has them.

Before and after
----------------

Compared for each level, revision A against A1 (run metal-1, commit a99d38a):

- Netlist and signal parasitics: the final netlist and the SPEF of every level are equal byte for
  byte. The stage changes no signal wire, and the extraction of the top, whose straps moved, gives
  the same file.
- Timing in both modes at SS and FF, by the ECO timing script on the extracted layout: equal to the
  last digit at every level (worst setup +138.7, +74.3 and +204.9 ps, worst hold +12.4, +10.3 and
  +10.3 ps for the bank, the key-and-sort partition and the top).
- Hand-off timing models: the SS, TT and FF views of the partitions and the SS and FF views of the
  top are equal byte for byte. The partitions' LEFs are equal; the top's LEF differs in the 68 M7
  pin boxes alone.
- Revisions B1 and C1 against the B and C of release 1.1, rebuilt from commit 39d42c8 in a build
  folder of its own: every partition's DEF, netlist, SPEF, timing views and LEF are equal byte for
  byte, and so are the top's netlist, SPEF and SS and FF timing models. The top's DEF differs in the
  68 M7 strap wires and the 68 M7 pin boxes alone, and its LEF in the pin boxes.
- IR drop, DRC and LVS: from the sign-off runs below.

Sign-off of A1 (run signoff-5)
------------------------------

Run signoff-5 is the whole sign-off of each A1 level with ``--record`` (``make signoff-a1-LEVEL
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``) on the layouts of run metal-1, at commit a99d38a::

    SIGNOFF OPEN vxp_bank-a1 (not signed off): 27 passed; open: frozen, goals
    SIGNOFF OPEN vxp_keysort-a1 (not signed off): 26 passed; open: frozen, goals
    SIGNOFF OPEN kopje_vxp-a1 (not signed off): 29 passed; open: levels

At the top the frozen check judges the change and passes all nine kept items, the trimmed supply
pins included, so no ``except`` entry is needed. It counts two nets rerouted, VDD and VSS, and no
cell changed::

    frozen pass: ports, netlist, clock_tree, logic, placement, base_layers, pin_order, outline, pins: 0 changes
    goals pass: changed_cells 0 (at most 0), nets_rerouted 2 (at most 2)

The goal on ``nets_rerouted`` allows those two supply nets, so that a signal net rerouted by the
stage would fail it. The partitions' layouts equal revision A's, so their frozen check stops with
"frozen.start is the final layout itself", as in revision B, and the goal on changed cells has no
figure. Both stand as 'tool:' rows in ``signoff/pending``, with ``make check-frozen-a1`` standing
in (0 of 7,180 and 0 of 16,873 cells changed). The top's ``levels`` check reads those two verdicts.

The top's timing and power equal revision A's of run release-2: setup +207.6 ps, hold +9.9 ps,
63.27 mW. Its static drop is 1.3652% on VDD and 0.3606% on VSS, the same to the last digit as
revision A's top in run ir-1 (``signoff run signoff/kopje_vxp.toml --only power,ir`` on revision A's
layout, at commit f15e453), with the worst points at the same cells. Cutting the M7 straps by 9 nm
at each end removed no via, and the sign-off feeds each rail over its 34 M7 pin shapes in both. The
partitions' drops equal revision A's, since their layouts do (0.31% and 0.25%). The DRC (on sampled windows) and the LVS trace passed at every level, as they did
on revision A.

Release (run release-3)
-----------------------

Run release-3 signed off A1, B1 and C1 from a clean checkout of commit f15e453 with the release
bars (``release.rst``). C1's key-and-sort partition gives SIGNOFF PASS. The other partitions stop
on the frozen check of an unchanged layout, and the tops pass their frozen checks and goals and
fail on ``levels`` (and, in B1 and C1, on a figure missing from the record, added in commit
6c2df8a). Timing, drop and power equal release 1.1's at every level.

What was not done
-----------------

- No supply shape of the partitions was cut, and the top keeps its north rail and stacks: the
  outer rows' supply runs through them. The die-shape check fails on every delivered view.
- Rows held back from the die edge, which would keep every shape inside, need a new floorplan and
  placement, so they are outside a metal-only change.
- No SoC floorplan placed the block against a neighbour.
