Metal revision 1: supply shapes at the die edge
===============================================

Releases 1.0 and 1.1 delivered layouts whose supply shapes stand past their dies. This record gives
the cause of each overhang, found before any change.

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
