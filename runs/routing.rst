Clock tree and routing
======================

Each level continues from its placement through the clock tree, global and detailed routing, fill
and a final database, and is streamed to GDS. The partitions also write routed abstracts (LEF and a
timing view at SS, FF and TT), and the top reads those in place of the placed ones. You run a level
with ``make gds-LEVEL``, a partition's views with ``make abstract-LEVEL`` and the pictures with
``make routed-pictures``. The stages after placement keep their files in ``build/LEVEL/cts``,
``route`` and ``finish``, and the results stand in ``build/LEVEL/final.odb``, ``final.def``,
``final.v``, ``final.spef`` and ``final.gds``. Like the earlier stages, each is redone only when
the content of its inputs, script or settings changes.

Flow
----

Clock tree
~~~~~~~~~~

The ports get buffers first, all but the clocks and the held scan enable. Each register clock gate
is then copied until no copy drives more than 32 registers. A group is halved along its longer side
and every copy stands at the middle of its own group, so that the gates are the leaves of the tree.
The tree is built from the LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``, ``BUFx16f`` at the
root), with clock wires estimated on M5 (19 ohm/um in place of the platform's 51).

In the bank the four SRAM gates are taken off the clock before the tree is built. They are changed
to ``ICGx8DC``, because a single-strength gate drives the 25 fF clock pin of the macro at over
300 ps of slew. Afterwards the gates hang on a branch buffer of their own beside the root buffer on
the port net. The flow tries each size from ``BUFx8`` to ``BUFx24`` and keeps the one whose lead at
SS comes nearest 40 ps. Hanging the gates straight on the root's output net made every register
23 ps later, while the branch costs the registers 5 ps.

Behind the tree the functional constraints are read again with the tree marked as built, so that
the port budgets count from the mean register arrival. Setup is repaired with 10 ps of margin, and
hold at SS and FF with 10 ps, which leaves the partitions their 6 ps after routing.

Routing
~~~~~~~

Pins that lie on or against a supply strap of their own layer are laid again along their edge, in
their order, two tracks apart and 0.1 um clear of the straps. Global routing runs on M2 to M6 in
the partitions and M2 to M7 at the top, with clocks from M4 and 25% of every layer held back. It
stops the stage on overflow. Timing is repaired on the global routes and the router then routes in
detail.

Hold read on the global routes came out up to 12 ps better at FF than on the extracted wires. The
routed layout is therefore extracted and hold is repaired again in the functional mode and then in the shift
mode, whose constraints keep the hold checks of the scan ports. The router joins the new buffers in
a second pass.

Fill, GDS and abstracts
~~~~~~~~~~~~~~~~~~~~~~~

Fill cells of both thresholds close every row, the supplies are connected again, and the flow stops
on a row with a gap. The final database, DEF and netlist are written before the extraction, which
drops the router's patches. The router's own rule check then runs on the filled layout, and timing
is reported from the extracted SPEF at SS and FF.

``flow/gds.py`` streams the DEF with the platform's layer map and fills each cell from the first
GDS file that holds it. The partitions' GDS comes first at the top, and the cells stay instances.
The platform ships no layout for ``fakeram_256x128``, which stays an empty cell, and the merge stops
on any other cell that no file gives.

A partition's LEF blocks every layer it uses over the die. Its rails and the via stacks at its
straps stand up to 23 nm outside the die, and a blockage bloated over them closed every pin at the
north edge to the top's wires. The flow clips the blockages to the die and adds those shapes
exactly. Each timing view is written in a session of its own corner from the extracted layout, with
the constraints read behind the tree and without ``set_driving_cell``.

Trial results
-------------

The partitions below come from the flow as it stood before the floorplan change. The top cannot be routed by it yet (see
below), and its row comes from a trial of the whole flow in which the floorplan change was applied
to every level. Timing is read from the extracted layout. Cells count neither taps nor fill, and
utilization counts cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - Rule markers
     - Cells
     - Cell area (um2)
     - Utilization
   * - ``vxp_bank``
     - +177.0
     - 0
     - +13.8
     - 0
     - 2
     - 7,039
     - 1,194.9
     - 55.8%
   * - ``vxp_keysort``
     - +104.7
     - 0
     - +12.2
     - 0
     - 0
     - 16,898
     - 2,881.2
     - 66.5%
   * - ``kopje_vxp`` (trial)
     - +248.1
     - 0
     - +9.9
     - 0
     - 0
     - 15,675
     - 2,794.1
     - 80.9% (partitions counted)

Hold buffers are most of the growth from placement: 1,592 in the bank, 3,484 in the key-and-sort
partition and 5,055 at the top. About nine in ten of them in the partitions and two in three at the
top lengthen the scan links from one flop's ``QN`` to the next ``SI``, which a hold uncertainty of
8 ps and the 10 ps margin leave far too short. The rest serve data inputs, mostly next to the ports
and the SRAMs.

.. list-table::
   :header-rows: 1

   * - Level
     - Gate copies
     - Clock buffers
     - Register latency at SS / FF (ps)
     - Skew (ps)
     - SRAM lead at SS / FF (ps)
   * - ``vxp_bank``
     - 55
     - 109 and the SRAM branch
     - 146 / 86
     - 8
     - 42 to 52 / 20 to 30
   * - ``vxp_keysort``
     - 50
     - 182
     - 176 / 106
     - 22
     -
   * - ``kopje_vxp`` (trial)
     - 119
     - 218 on ``clk``, 30 on ``reg_clk``
     - 293 / 174
     - 15
     -

The skew is the sign-off's, over the registers of each level alone. The sign-off command was run
with ``--only slack,electrical,clocks,placement,routing`` on each level, and its hold figures agree
with the flow's to within 1 ps at FF.

.. list-table::
   :header-rows: 1

   * - Level
     - Placement
     - Electrical
     - Slack
     - Routing
     - Clocks
     - Setup / hold (ps)
   * - ``vxp_bank``
     - pass
     - pass
     - pass
     - fail, 2 markers
     - pass
     - +186.7 / +13.7
   * - ``vxp_keysort``
     - pass
     - pass
     - pass
     - pass
     - pass
     - +115.8 / +12.0
   * - ``kopje_vxp`` (trial)
     - pass
     - pass
     - pass
     - pass
     - pass
     - +250.2 / +9.5

Final layout (run route-3)
--------------------------

Commit 1c02151 added one change to the routing stage: the scan enable is repaired for slew on the
global routes, as are the other nets, because the first whole sign-off of the top found its
unbuffered net over the slew limit. The flow was then rebuilt from a clean build folder at commit
813d10c (``make all``, four threads a stage) with the same figures to the tenth of a picosecond.
Timing is the flow's own, read from the extracted layout.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS at SS (ps)
     - Hold at FF (ps)
     - Overflow
     - Rule markers after fill
     - Cells
     - Utilization
   * - ``vxp_bank``
     - +139.2
     - +12.4
     - 0
     - 0
     - 7,176
     - 55.8%
   * - ``vxp_keysort``
     - +74.3
     - +12.3
     - 0
     - 0
     - 16,873
     - 65.8%
   * - ``kopje_vxp``
     - +204.9
     - +10.3
     - 0
     - 0
     - 17,282
     - die 362.88 x 192.51 um

Register clock latency in the flow's report is 148.7 / 87.7 ps (SS / FF) in a bank, 190.6 / 112.5 ps
in the key-and-sort partition and 299.7 / 179.1 ps at the top. The sign-off's whole runs on this
layout are in ``signoff.rst``.

Pictures
--------

.. image:: img/vxp_bank_routed.png
   :alt: Routed bank with its SRAM columns

.. image:: img/vxp_keysort_routed.png
   :alt: Routed key-and-sort partition

.. image:: img/kopje_vxp_routed.png
   :alt: Routed top, with the band over the row of partitions

The pictures leave out M1, the first vias and the supply nets. The bank's wires fill its logic
column, most densely at mid-height beside the four SRAMs. At the top the partitions show as their
blockages, and the band's wires reach them only at their pins along the north edge.

Causes and fixes
----------------

The first detailed route of the bank left 89 violations, all along its north edge, for example::

    violation type: Short
        srcs: net:drn_data[164] net:VSS
        bbox = (38.1520, 168.4560) - (38.1770, 168.4680) on Layer M4

The floorplan places the pins before the grid exists, and 23 of them lay on or against an M5 strap
(``drn_data[164]`` at x = 38.220 um abuts the VSS strap at 38.232 um). The routing stage now moves
such pins as described above, 236 in the bank and 67 in the key-and-sort partition, none at the
top. That left two markers in the bank::

    violation type: Metal Spacing
        srcs: net:_01817_ inst:u_sram_a0.u_ram
        bbox = (16.6960, 84.0000) - (16.7200, 84.0480) on Layer M4

The upper SRAMs stand on the lower ones with no gap, so ``rd_out[0]`` at the foot of each upper
macro touches the blockage of the one below. No route can clear that. The top's first detailed
route stopped on the partitions' pins::

    [ERROR DRT-0073] No access point for u_bank1/dist_ready (vxp_bank). 989 pins have none

The partitions are 1,343 and 476 sites wide and the channels 112, so every partition but
``u_bank0`` starts off the 48 nm grid of the top's M5 tracks. Both causes lie in the floorplan. The
trial run took the upper SRAM tier to the north edge of the bank, which leaves 0.48 um between the
tiers, and rounded the partitions and channels to multiples of eight sites (0.432 um, nine M5
tracks). With that change every level routed with no violation, and the top's routing check passed.

With the pins reachable, the top's first route left 7,136 violations at the partitions' north edges
(2,361 shorts with a partition). The cause was the blockage 23 nm outside the die, described under
Fill, GDS and abstracts. After the LEF was clipped the top routed clean.

The first extracted timing of the key-and-sort partition read 2.1 ps of hold at FF, against 10.0 ps
on the global routes. A margin of 15 ps on the global routes added 1,149 buffers and still read
3.2 ps. The repair on the extracted layout took it to 10.1 ps with 219 buffers. The first sign-off
checks also failed hold in shift mode (``scan_in[1]`` to ``u_fifo.g_entry[5].stored[38]`` SI,
-37.5 ps at SS) and found 5 ports of the bank and 9 of the key-and-sort partition without a buffer.

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Pins moved off the straps (bank)
     - 89 violations
     - 2
   * - Upper SRAM tier at the north edge (trial)
     - 2 violations
     - 0
   * - Partitions on eight-site multiples (trial top)
     - 989 pins without access
     - routed
   * - LEF blockages clipped to the die (trial top)
     - 7,136 violations
     - 0
   * - Hold repair on the extracted layout (key-and-sort, FF)
     - +2.1 ps
     - +10.1 ps
   * - Hold repair in shift mode (bank, sign-off at SS)
     - -37.5 ps
     - +37.2 ps
   * - Ports buffered (bank, key-and-sort)
     - 5 and 9 ports bare
     - none
   * - SRAM gates on a branch of their own (bank, registers at SS)
     - 23 ps later
     - 5 ps later

Open items
----------

- The floorplan change above is in the flow: the bank routes with no marker and the top routes
  clean (run route-3).
- The top's tree is built from the partitions' timing views, whose shortest clock paths end at the
  clock gates and the SRAM branch. The partitions' registers are clocked 2.9 to 16.0 ps later than
  the top's at SS in flat timing (``checks.rst``); every path between the levels meets timing.
- The SRAM lead is larger at SS than at FF, and the SRAM inputs take hold buffers for the rest.
- The top's settings waive the partitions' ``scan_in`` pins as unconstrained endpoints. The views
  check them against ``clk``, while the top bounds the paths from its scan ports by a path delay
  alone. Flat timing in shift mode times those paths (``checks.rst``).
