Layout revision 2: A2, B2 and C2
================================

A2 is a new layout of all layers of revision A from the frozen netlist (RTL freeze 0a61763, the
synthesized netlists unchanged), with the core held back one row from the north and south die
edges so that every shape of every level lies inside its die. B2 and C2 are the unchanged timing ECO
stages of revisions B and C, started from A2. They replace A1, B1 and C1 (releases 1.2 and before,
``eco_metal.rst``), whose outer rows' rails, via stacks and cells stood up to 23 nm past the north and
south edges (run overhang-1).

Floorplan (run layout2-1, commit 903e292)
-----------------------------------------

The inset and its derivation are in the specification, section Floorplan, Row inset: one row
(0.270 um), the least that keeps the rows on the kit's M2 track grid, which repeats every row from
the die origin. Every level keeps its die, and the partitions, the SRAMs and every signal pin keep
their places:

- The dies are those of revision A (bank 72.576 x 168.48 um, key-and-sort 25.92 x 168.48 um, top
  362.88 x 192.51 um). The partitions' widths are still sized from the die height, so no width moved.
- The SRAMs stand flush with the north and south edges of the bank, and the partitions with the
  top's south edge, across the bands that the core keeps clear. The macro placer refuses a place
  outside the core, so the floorplan places them by the database at the same coordinates and
  orientations as before; ``make check-floorplan`` passes their arrangement.
- The signal pins no longer come from the pin placer, whose result moved with the core (268 of 270
  bank pins at the first trial). ``flow/pins/`` holds every signal pin of release 1.2's A1 DEFs,
  which are revision A's pins, written by ``scripts/pin_list.py``; the floorplan lays each pin from
  it and stops on a port that it does not hold. ``make check-pins`` compares every final DEF with the
  list (direction, layer, place and box): it passes at every level of A2, and it failed on a copy of
  the bank's DEF with ``clk`` moved by one track and on a list without ``clk``. The route stage moved
  no pin off a strap at any level (it had moved 250 bank and 61 key-and-sort pins in revision A's
  flow, whose placer had put them on straps; the list holds the moved places).
- The top's first trial held its rows back at the north edge alone. The grid then still ran its 68
  M7 straps, the top's supply pins, from y -0.009 um, 9 nm past the south edge, since it ends straps
  at the core's edge plus half a rail. The top's core is now held back at the south edge as well,
  where no row stands, and its straps run from 0.261 to 192.249 um.
- The floorplan check now fails a row within one row of a north or south die edge. It failed on
  release 1.2's floorplans at every level: the bank's rows at y 0 and 168.21 um, the key-and-sort
  partition's at the same, the top's at 192.24 um.

Utilization over the new core, at the floorplan (the flow's size report; the level checks agree):
bank 53.0% (target 53%; revision A's 52.9% was over the die, which was then the core), key-and-sort
49.7% (target 50%; 49.5%). The core is 0.3% smaller at each partition (12,188.4 and 4,353.0 um2). At
the end of the flow: bank 55.9%, key-and-sort 66.3%, top 80.6% with the partitions counted. The
channels stay 11.664 um wide.

The die-shape check (``make check-die-shapes DIE_SHAPES_BUILD=build``) passes at every level of A2:
0 of 94,548 shapes of the bank's GDS, 0 of 176,475 of the key-and-sort partition's and 0 of 441,998
of the top's lie outside their dies, and 0 shapes of any level's LEF.

Layout (runs layout2-1 and layout2-2)
-------------------------------------

Every stage ran with the released settings: scan (16 chains at the top), the clock trees, the setup
and hold margins, routing layers and four threads. The partitions met timing with more margin
than revision A at every stage (bank +140.0 ps at placement, +173.3 after detailed routing; key-and-
sort +80.3 and +88.6; top +240.5 after detailed routing), no global route overflowed, and detailed
routing left 0 markers at every level.

The first whole sign-off of the top (run signoff-7) failed one item: ``electrical/port_buffers``,
"1 ports meet logic with no buffer or pad between: reg_req". Placement's setup repair had put
``rebuffer90`` on ``reg_req``, so the ports' buffering at the clock tree stage added no buffer there,
and the setup repair after the tree then removed ``rebuffer90`` as a buffer on the path. In revision
A another repair buffer (``rebuffer93``) stood on the port. The top now marks every buffer on a port's
net dont_touch once the ports are buffered (414 buffers; a setting of the top alone). The partitions'
sign-off passed ``port_buffers``, and their layouts are unchanged by the new stage script, byte for
byte (final DEF, netlist, SPEF, GDS and views compared). Run layout2-2 is the top with the fix; its
sign-off (signoff-8) passed.

Sign-off of A2 (runs signoff-7 and signoff-8, commit b060781)
-------------------------------------------------------------

``signoff run signoff/LEVEL.a2.toml -j 8 --record`` with the locked limits and the patched FIFO
assertions, nothing frozen, sign-off command 1.6d::

    SIGNOFF PASS vxp_bank-a2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vxp_keysort-a2: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS kopje_vxp-a2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` was not compared in these runs, since ``--record`` wrote their figures to
``runs/signoff.csv``; a run without it compares them.

Before and after, revision A
----------------------------

A1 is run signoff-5 (commit a99d38a, equal to release 1.2's figures in run release-3); A2 is runs
signoff-7 (partitions) and signoff-8 (top). Slack in ps, sign-off's own; flat timing from ``make
checks-a1`` (figures of run release-3) and ``make checks-a2``. Cells are the flow's count after fill,
fill cells aside; wire length is the sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank A1
     - bank A2
     - key-and-sort A1
     - key-and-sort A2
     - top A1
     - top A2
   * - setup func SS / FF
     - +144.5 / +251.5
     - +191.6 / +268.7
     - +89.7 / +266.1
     - +105.2 / +250.7
     - +207.6 / +342.4
     - +240.4 / +363.7
   * - setup shift SS / FF
     - +4512.6 / +4603.3
     - +4527.6 / +4609.1
     - +4502.2 / +4586.3
     - +4501.0 / +4586.5
     - +847.3 / +907.3
     - +761.3 / +864.5
   * - hold func and shift, SS / FF
     - +35.1 / +12.3
     - +37.8 / +14.4
     - +32.1 / +12.1
     - +28.1 / +10.3
     - +29.4 / +9.9
     - +30.9 / +10.4
   * - utilization at the end (over the core)
     - 55.8%
     - 55.9%
     - 65.8%
     - 66.3%
     - 80.4%
     - 80.6%
   * - wire length (um)
     - 89,010
     - 88,747
     - 75,365
     - 76,656
     - 165,399
     - 159,442
   * - cells
     - 7,176
     - 7,061
     - 16,873
     - 16,882
     - 17,282
     - 16,581
   * - router markers, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - LVS
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - static drop VDD / VSS
     - 0.29% / 0.31%
     - 0.23% / 0.33%
     - 0.25% / 0.23%
     - 0.41% / 0.23%
     - 1.37% / 0.36%
     - 0.34% / 0.32%
   * - power (mW)
     - 14.13
     - 14.10
     - 3.04
     - 3.09
     - 63.27
     - 63.11
   * - die shapes outside
     - GDS and LEF
     - none
     - GDS and LEF
     - none
     - GDS and LEF
     - none

Flat timing across the hierarchy (whole block): func setup at SS +74.4 (A1) and +88.5 ps (A2), func
hold at FF +9.7 and +11.0 ps, func setup at FF +334.6 and +356.5 ps, shift setup at SS +845.5 and
+757.0 ps, shift hold at FF +9.7 and +11.0 ps; all positive.

The top's VDD drop fell from 1.37% to 0.34%. In A1 its worst point was ``output908`` at y 192.51 um,
in the top's last row on the north die edge, whose VDD rail lay on the edge with half its vias
(8.6 mV). In A2 the worst VDD point is ``_10447_`` in the band at y 170.1 um (2.17 mV), beside the
worst VSS point. The key-and-sort partition's VDD drop rose from 0.25% to 0.41% of its 1.5% share:
its worst point is now the clock buffer ``clkbuf_leaf_36_clk`` at (2.727, 167.4) um, in the
partition's top row under its north end, where A1's was an input buffer at y 167.13 um with 1.55 mV.
No top strap was added, since no drop rose near its share.

The SLVT share (``make checks-a2``): bank 1.0%, key-and-sort 2.1%, top 3.3%, whole block 1.9% (A1:
0.4%, 2.2%, 2.9%, 1.6%); the cap is 35%. The scan flush passed every chain of the A2 final netlists
(2 in the bank, 4 in the key-and-sort partition, 16 at the top), and ``make checks-a2`` passed the
level checks 10 of 10, the four-state reset check, the exception coverage in both modes at SS and FF,
and ``make check-pins``.

B2 and C2: the timing ECOs on A2 (runs eco2-1, signoff-9 and signoff-10, commit b060781)
----------------------------------------------------------------------------------------

``make revb revc THREADS=4`` ran the unchanged ECO stages of revisions B and C on A2's routed
databases (run eco2-1). Each round, in the stage's own timing (the worst of both modes at SS and
FF), against B1 and C1 on A1 (``eco.rst``, ``eco_revc.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - B2 before / after (setup, hold, ps)
     - B2 round
     - C2 before / after (setup, hold, ps)
     - C2 round
     - B1 and C1 rounds
   * - ``vxp_bank``
     - +147.1, +14.6 / the same
     - none needed, 0 changed
     - +94.7, +14.6 / the same
     - none needed, 0 changed
     - none in either
   * - ``vxp_keysort``
     - +49.3, +9.0 / the same
     - none needed, 0 changed
     - -3.1, +9.0 / +10.1, +9.0
     - 14 threshold swaps, 57 nets rerouted, 0 router markers
     - none in B1; C1: 48 threshold swaps and 3 hold buffers
   * - ``kopje_vxp``
     - +209.3, +11.0 / the same
     - none needed, 0 changed
     - +156.9, +11.0 / the same
     - none needed, 0 changed
     - none in either

Every level stays far inside the 4% of changed instances: C2's key-and-sort partition changes 14 of
12,767 logic cells (0.11% by the sign-off's goal), every other level none. Only that level differs
from its start, so the sign-off's frozen check judges it (ports, pins, pin order, outline, clock
tree, logic and placement: 0 changes; 14 cells resized, 45 nets rerouted). Every other level of B2
and C2 equals A2 byte for byte, and its frozen check stops on "frozen.start is the final layout
itself" (sign-off command 1.6d, tried again on B2's bank in run probe-b2: the same). Those levels
keep the 'tool:' rows of ``signoff/pending`` with the same wording, the tops of B2 and C2 now among
them, and ``make check-frozen-revb`` and ``-revc`` stand in: 0 of 7,065, 16,882 and 16,586 cells
changed, pins and outline kept.

Two more probes on B2's bank on run release-4's build (checkout f650001, sign-off command 1.6d, ``--only
frozen,goals`` with scratch copies of ``signoff/vxp_bank.revb.toml`` that were not kept) tried
other start files. With A2's routed database (``build/vxp_bank/final.odb``) as the start, run
probe-odb stopped: the sign-off's layout reader refused the database ("incompatible database
schema revision 0.139 > 0.129"), since the layout tool writes a newer schema. With A2's final
netlist (``build/vxp_bank/final.v``) as the start and only the kinds that a netlist allows (ports,
clock tree, logic), run probe-v passed frozen with 0 changes and gave cells added, removed and
resized as 0, but no ``cells_moved``, so the changed-cell goal still had no figure; pins, pin order,
outline and placement are not judged from a netlist. Neither start was adopted: the first cannot be
read, and the second judges less than the configured DEF start. The 'tool:' rows stay as they are.

``signoff run signoff/LEVEL.revb.toml`` and ``LEVEL.revc.toml`` with ``-j 8 --record``::

    SIGNOFF OPEN vxp_bank-revb (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN vxp_keysort-revb (not signed off): 26 passed; open: frozen, goals; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN kopje_vxp-revb (not signed off): 27 passed; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN vxp_bank-revc (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vxp_keysort-revc: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN kopje_vxp-revc (not signed off): 27 passed; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults, record

Every check that the sign-off could judge passed at every level of B2 and C2. The tops' ``levels``
is open because it reads the partitions' open verdicts.

Before and after, revisions B and C
-----------------------------------

Sign-off figures, slack in ps. B1 is run release-3 (its report gives setup at SS and hold at FF);
B1's layouts equal A1's, and B2's A2's, byte for byte, so their wire length, cells, markers, DRC and
LVS are those of the revision A table. C1's partitions are run signoff-4 (revision C, whose
partitions C1 repeats byte for byte, ``eco_metal.rst``) and C1's top run release-3.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup func SS, B1 / B2
     - Hold func FF, B1 / B2
     - Drop VDD / VSS, B1 / B2
     - Power (mW), B1 / B2
     - Setup func SS, C1 / C2
     - Hold func FF, C1 / C2
     - Drop VDD / VSS, C1 / C2
     - Power (mW), C1 / C2
   * - ``vxp_bank``
     - +105.3 / +152.4
     - +12.3 / +14.4
     - 0.30%, 0.32% / 0.24%, 0.35%
     - 14.26 / 14.23
     - +52.9 / +100.0
     - +12.3 / +14.4
     - 0.32%, 0.34% / 0.25%, 0.37%
     - 14.46 / 14.42
   * - ``vxp_keysort``
     - +50.5 / +66.0
     - +12.1 / +10.3
     - 0.26%, 0.24% / 0.42%, 0.24%
     - 3.14 / 3.20
     - +16.3 / +17.8
     - +11.1 / +9.6
     - 0.27%, 0.25% / 0.45%, 0.25%
     - 3.30 / 3.36
   * - ``kopje_vxp``
     - +173.1 / +218.9
     - +9.9 / +10.4
     - 1.41%, 0.37% / 0.36%, 0.34%
     - 64.00 / 63.84
     - +120.7 / +167.1
     - +9.9 / +10.4
     - 1.47%, 0.39% / 0.37%, 0.35%
     - 65.12 / 64.94

B2 and C2 in more detail (sign-off): shift setup at SS +4527.6, +4501.0 and +722.1 ps (B2) and
+4527.6, +4501.0 and +669.7 ps (C2); func setup at FF +253.8, +235.8 and +342.2 ps (B2) and
+233.8, +215.4 and +313.3 ps (C2). Hold is the same in both modes. C2's key-and-sort wire length is
76,657 um (one more than A2's, from the 57 rerouted nets), with 0 router markers and DRC and LVS
passing; every level's DRC and LVS passed.

Flat timing across the hierarchy (``make checks-revb`` and ``-revc``): func setup at SS +49.3 ps
(B2; B1 +35.2) and +10.1 ps (C2; C1 +9.5), func hold at FF +11.0 and +10.1 ps (B1 and C1 +9.7),
shift setup at SS +717.8 and +665.4 ps (B1 +806.3, C1 +753.9), shift hold at FF +11.0 and +10.1 ps.
The shift setup at the top lost about 90 ps against A1, B1 and C1 in every revision, with hundreds
of picoseconds left. The SLVT share: bank 1.0%, key-and-sort 2.1% (C2 2.2%), top 3.3%, whole
block 1.9% in both. Both revisions passed the level checks 10 of 10, the four-state reset check and
the exception coverage, and the scan flush passed every chain of their final netlists.

The top's VDD drop, which was 1.47% of its 1.5% share in C1, is 0.37% in C2, so no top strap was
added.

Run release-4 (``release.rst``) built A2, B2 and C2 again from a clean checkout of commit f650001
and gave every sign-off figure above unchanged, with the release bars.

What was not run
----------------

- The sign-off's frozen check cannot compare A2 with the released revision A, since that layout is
  not built from this commit; the pin list and ``make check-pins`` stand in for the pins, and the
  netlist and ports are the synthesized ones of revision A.
- The partitions were not given the top's port-buffer setting: their sign-off passed
  ``port_buffers``, but the same repair could take a partition's port buffer out in a later layout.
  Run portbuf-1 (commit 505ad95 with the setting added and not committed) tried it. In A2 the
  repair removed none of the partitions' port buffers, but it resized 268 of the bank's 269 and 123
  of the key-and-sort partition's 179, mostly from BUFx3_ASAP7_75t_SL to BUFx2_ASAP7_75t_L. Since
  the repair sizes all cells together, holding those buffers changed the layouts from the clock
  tree on: the final DEF, netlist and parasitics of every level of A2, B2 and C2 and the
  partitions' views differed, and setup at SS fell from 173.4 to 138.5 ps in the bank and from
  88.5 to 82.2 ps in the key-and-sort partition on the layout's timer. With the setting removed the
  flow rebuilt the released layouts byte for byte. The setting therefore stays off, because it
  would mean a new layout of every revision, and the weakness stays listed.
