Integration notes
=================

Kopje-VXP is delivered as a hardened block with its own partitions inside. This page tells you what
the SoC must provide around it.

Placement and pins
------------------

The block abuts the perception cluster's stream switch on its north edge. The point and voxel
stream pins stand on that edge in the switch's pin order, which ``flow/stream_pins.txt`` gives. The
clocks, resets, register port and scan pins are on the west edge. The block routes up to M7, so
the SoC may route over it on M8 and above.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous to each other, and the block handles every crossing
between them. Both resets may be asserted at any time and for any length, alone or together. At
power-up, assert both and release them after both clocks run. After a scan session, reset both
domains.

A reset forces some outputs low without a clock: ``rst_n`` drops ``pt_tready`` and ``vx_tvalid``, and
``reg_rst_n`` drops ``reg_ack`` and ``reg_rdata``. The block times each of these paths against the
same share of the period as a clocked change of that output. The register port outputs are therefore
low within 10 ns of the fall of ``reg_rst_n``, and with the port's 10 ns budget on your side, your
registers see them low at every ``reg_clk`` edge from 20 ns after the fall. The stream outputs are
low within one ``clk`` period less the stream budget after the fall of ``rst_n``.

After ``rst_n`` is released, the block clears its SRAMs for 256 cycles and waits for the register
side to acknowledge the reset before ``pt_tready`` rises. In per-tile mode the host must commit the
next tile's configuration again after every core reset, because the queue is emptied. The host can
see a core reset in ``STATUS[8]``.

Stream protocol
---------------

The point source must send complete tiles. After a core reset in the middle of a tile, it must drop
the rest of that tile, because the first beat accepted after the reset starts a new tile. The voxel
sink may apply back-pressure at any time. Each output tile is exactly 2,048 beats, and a tile whose
points were all dropped still produces 2,048 empty beats.

Overflow mark
-------------

Revisions A4, B4, C4, A5, B5 and C5 set ``vx_tdata[245]`` on the beat of each voxel that lost a point of its
tile because it was full, with the mask 1111. A consumer can use it to tell which voxels lost points,
where earlier revisions give only the per-bank overflow counts, which are unchanged. Sample the bit
with the beat, as the rest of ``vx_tdata``: it is unknown after power-up until the first beat. The
pins, outline and pin order are those of the other revisions, so these revisions fit the same slot.
Earlier revisions drive the bit low, and logic that reads it sees no mark there.

Scan
----

The block has 16 scan chains. Tie ``scan_en`` low in functional operation. The SRAMs are disabled
while ``scan_en`` is high.

Hand-off views
--------------

``make handoff`` builds the views of the delivered layouts under ``build/handoff/revA5/``,
``build/handoff/revB5/`` and ``build/handoff/revC5/``, one folder per level, and then runs ``make
handoff-check``, which reads them back (``HANDOFF_REVISIONS=C5`` limits both to one revision,
``HANDOFF_REVISIONS="A4 B4 C4"`` gives release 1.5's, ``"A3 B3 C3"`` release 1.4's and ``"A2 B2
C2"`` release 1.3's). A5, B5 and C5 carry the overflow mark and the commit and reset mends, added
by one functional ECO on the routed layouts of A3, B2 and C2 (``runs/eco_commit_reset.rst``): the
banks have the output ``drn_overflow``, the top drives ``vx_tdata[245]`` and takes the register
side's reset from a register of its own. The key-and-sort partition of A5 is A3's, and that of B5
and C5 is C2's. A3 is A2 with its power recovered in place (``runs/power.rst``). B2 and C2 are the
timing ECOs of revisions B and C on A2, and B5 and C5 keep their limit of 4% changed instances
against A2, so they carry no power recovery. A2 is layout revision 2 of revision A, a new layout
of all layers from the frozen netlist with every shape inside the die (``runs/layout_rev2.rst``).
A5 runs ``clk`` at 0.9804 ns, B5 at 0.9412 ns and C5 at 0.8888 ns. All of them have the same top
pins and outline as the released revision A, so any of them can be placed in the same slot, and the
function of revision A with the overflow mark and the mends. A5's GDS holds RVT cells from A3's
power recovery, so the RVT layouts of the cell library must be merged with it. Releases 1.0 to 1.5 (revisions A, B and C, then
A1, B1 and C1, A2, B2 and C2, A3, B3 and C3, and A4, B4 and C4) are built at their own commits,
named in the README.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corners
     - Use
   * - routed database
     - ``LEVEL.odb``, ``LEVEL.def``
     - none
     - further ECOs, and reading the layout in other tools (the DEF)
   * - GDS
     - ``LEVEL.gds``
     - none
     - the chip's GDS merge; the top's GDS holds the partitions' own
   * - LEF abstract
     - ``LEVEL.lef``
     - none
     - placing and routing the level above; ``kopje_vxp.lef`` places the block in the SoC
   * - timing models
     - ``LEVEL.ss.lib``, ``LEVEL.tt.lib``, ``LEVEL.ff.lib`` (partitions), ``kopje_vxp.ss.lib``,
       ``kopje_vxp.ff.lib`` (top)
     - SS, TT, FF (partitions), SS, FF (top)
     - timing the level above, SS for setup and FF for hold
   * - netlist
     - ``LEVEL.v``
     - none
     - simulation with the cells' models, equivalence, and flat timing
   * - parasitics
     - ``LEVEL.ss.spef``, ``LEVEL.ff.spef``
     - SS, FF
     - flat timing; the kit has one set of RC rules, so both files hold the same extraction
   * - constraints
     - ``LEVEL.MODE.CORNER.sdc``, for the modes ``func`` and ``shift``
     - SS, FF
     - timing the level alone in functional and scan shift mode

The figures below are the project's own timing of the final layouts, not the sign-off's. They come
from ``make handoff`` on A2, B2 and C2 at commit b060781 (run handoff-4 in ``runs/handoff.rst``).
Those of A3, B3 and C3 of release 1.4 (run handoff-6, on the build of release run release-5) are in
the same record.

The top's LEF abstract
~~~~~~~~~~~~~~~~~~~~~~

The abstract is a block of 362.88 x 192.51 um. The stream pins are on M5 on the north edge, in the
order of ``flow/stream_pins.txt``. The clocks, resets, register port and scan pins are on M4 on the
west edge. M1 to M7 are blocked over the whole outline, and no layer above M7 is blocked. ``VDD``
and ``VSS`` are pins on 34 M7 straps each, at a 10.8 um pitch, which you connect from M8. In A2,
B2 and C2 the straps, and their pin shapes in the LEF and the GDS, run from y 0.261 um to 192.249 um,
261 nm inside the south and north edges: the top's core stops one row (0.270 um) short of both edges,
and the grid ends its straps 9 nm past the core. Each supply pin also has small shapes on M1, M2 and
M6 where the rails and the M6 straps end on the east and west edges.

Every shape of every level lies inside its die in A2, B2, C2, A3, B3 and C3 (``make check-die-shapes`` and
``make handoff-check-die-shapes``), so a neighbour can abut the block on any edge. In releases 1.0
to 1.2 the outer rows' rails, their via stacks and the cells' own drawing stood up to 23 nm past the
north and south edges (``runs/eco_metal.rst``).

``make handoff-check`` places one instance of ``kopje_vxp`` in a scratch floorplan and checks the
outline against the routed die, a pin for every port, the edge of every pin and the stream pin
order, the supply pins on M7, the blocked layers, and that the instance lies on the site grid
inside the core. The placer's own legality check accepts a block off the site grid, so the grid is
checked separately.

The top's timing models
~~~~~~~~~~~~~~~~~~~~~~~

Each model is written from the top's final database and parasitics, with the partitions' models of
the same revision and corner, in a session of its own corner. The constraints are the functional
ones without the driving cells, so that no arc holds the clock port's driver. Note the following
when you use them:

- The clock-to-output arcs hold delays without the block's 5% derates, while the setup and hold
  arcs hold them. Time the model with the same global derates (``set_timing_derate -early 0.95``
  and ``-late 1.05``), which scale cell delays and leave checks alone. In a trial without them,
  the model read 25.2 ps more setup slack at the voxel outputs at SS, and 11.8 ps more hold slack
  at FF, than flat timing.
- ``clk`` and ``reg_clk`` carry the block's insertion delay as clock tree paths. At SS the late
  insertion of a rising ``clk`` was 306 to 341 ps in revision A's models (run handoff-1), depending
  on the slew at the pin; A2's models were not read for it.
- 69 pins have no arcs: ``scan_en``, which the constraints hold low, the unused inputs
  ``pt_tdata[63:56]`` and ``reg_wdata[31:16]``, and the voxel word's constant bits, which are tied
  low.
- The model writer leaves out exceptions with ``-to``, so the 5 ns bound on ``scan_out`` is
  missing from the models and they are too tight there.

The port budgets count from the mean clock arrival at the block's registers, not from the clock
edge at the ``clk`` pin. You must therefore deliver the clock to the block early by its insertion
delay, as a clock tree builder that balances the models' clock tree paths does. The check times
each model in a slot netlist with the budgets counted from the slot's clock edge: 40% of the
``clk`` period on the point stream, 45% on the voxel stream and 50% of the ``reg_clk`` period on
the register port, each with a minimum of 0, and with the top's clocks, derates, drive, load and
crossing bounds. It compares each port group with flat timing of the same paths, which reads the
top's routed netlist with the partitions' netlists and parasitics and counts the budgets from the
mean arrival.

.. list-table:: Worst slack per port group, model in the slot / flat (ps)
   :header-rows: 1

   * - Port group
     - Setup at SS, A2
     - Setup at SS, B2
     - Hold at FF, A2 and B2
     - Clock arrival SS / FF
     - Rest SS / FF
   * - ``pt_`` inputs
     - +585.9 / +241.8
     - +562.4 / +218.3
     - -152.5 / +26.6
     - 343.9 / 179.0
     - +0.1 / -0.1
   * - ``pt_tready``
     - +13.6 / +320.9
     - -9.9 / +297.4
     - +230.8 / +31.2
     - 307.1 / 199.8
     - -0.2 / -0.1
   * - ``vx_tready``
     - +576.6 / +232.6
     - +555.1 / +211.1
     - -147.1 / +32.0
     - 343.9 / 179.0
     - +0.1 / -0.1
   * - ``vx_`` outputs
     - -24.6 / +282.8
     - -46.0 / +261.3
     - +211.2 / +11.5
     - 307.1 / 199.8
     - -0.2 / -0.1
   * - ``reg_`` inputs
     - +9282.2 / +9109.8
     - +9282.2 / +9109.8
     - -67.3 / +21.5
     - 172.3 / 88.7
     - +0.1 / -0.1
   * - ``reg_`` outputs
     - +8726.7 / +8881.2
     - +8726.7 / +8881.2
     - +143.0 / +47.2
     - 154.0 / 95.8
     - -0.5 / +0.1

The clock arrival is what the standalone constraints add to the first port of the group. It is the
reference register's late arrival for an input's setup and an output's hold, and its early arrival
otherwise, less the clock path pessimism that the reference register shares with the port's worst
path. The rest is the difference between model and flat slack once that arrival is taken out, and
it stays within 0.6 ps in every group, corner and revision. The negative slack with the model
therefore shows the budgets counted from the ``clk`` pin, not a miss of the block. B2's hold
figures equal A2's, because the ECO changed no instance. C2's top keeps A2's layout as well, and its
port groups differ from A2's by the shorter period and by up to 0.5 ps of clock arrival, from the
key-and-sort partition's ECO (the rest stays within 0.6 ps there too).

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The project's constraint files count the port budgets from the mean clock arrival through the
sign-off command's helper (``/opt/signoff/sdc.tcl``), which names a reference register for each
clock. The hand-off's SDC files do not need it. Each is written by the timer from the level's final
layout and parasitics after the project's constraints are read, with every reference register
replaced by a number: the budget plus the register's clock arrival at that corner, taken as in the
table above. The arrival differs between corners, so each mode has one file for SS and one for
FF. Times are in ps and loads in fF, the units of the ASAP7 libraries, and the files set no units.
The top's files were written with the top read flat, and they hold the 10% derate of the SRAM's
typical-only view, as the partitions' files do. They also hold the top's bounds on the crossings, the
scan ports and the resets, with the reset bound at the outputs above. That bound only takes effect
in a timer that times the clear and preset arcs.

``make handoff-check`` reads each file in a fresh session without the helper and compares the
worst setup and hold slack with those from the project's constraints at the same corner, overall,
for each port and, at the top, for each port group. It stops on any difference over 0.01 ps, and on
a line that sources the helper or names a reference pin. Every comparison was equal to 0.01 ps. The
table gives setup at SS and hold at FF.

.. list-table:: Worst slack, project constraints and standalone SDC alike (ps)
   :header-rows: 1

   * - Level
     - Mode
     - Setup at SS, A2
     - Setup at SS, B2
     - Setup at SS, C2
     - Hold at FF, A2 and B2
     - Hold at FF, C2
   * - ``vxp_bank``
     - func
     - +173.19
     - +147.11
     - +94.71
     - +14.62
     - +14.62
   * - ``vxp_bank``
     - shift
     - +4527.62
     - +4527.62
     - +4527.62
     - +14.62
     - +14.62
   * - ``vxp_keysort``
     - func
     - +88.53
     - +49.33
     - +10.12
     - +10.97
     - +10.14
   * - ``vxp_keysort``
     - shift
     - +4475.59
     - +4475.59
     - +4467.72
     - +10.97
     - +10.14
   * - ``kopje_vxp`` (flat)
     - func
     - +88.53
     - +49.33
     - +10.12
     - +10.96
     - +10.14
   * - ``kopje_vxp`` (flat)
     - shift
     - +757.00
     - +717.80
     - +665.40
     - +10.96
     - +10.14

The top from the partitions' views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition's timing model is written from its own extracted layout in the same way. ``make
handoff-check`` also times the top from the partitions' LEF and models with the top's standalone
constraints, and compares the worst paths across the partitions' edges with flat timing.

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS, views / flat (ps)
     - Hold at FF, views / flat (ps)
   * - A2
     - +439.1 / +437.9
     - +38.5 / +37.4
   * - B2
     - +399.9 / +398.7
     - +38.5 / +37.4
   * - C2
     - +347.5 / +346.3
     - +38.5 / +37.4

The views read 0.5 to 0.6 ps more slack than flat timing, which is within the models' rounding.

The project's timing and the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure in this section, the timing models and flat timing come from the layout tools' timer
on the flow's own extraction. The sign-off extracts the layout again and times it with OpenROAD's
timer, and it reads setup better by an amount that depends on the path, not by a fixed offset. On
the key-and-sort partition's 400 worst setup endpoints it read 11.9 ps more slack on average, 0.3
to 21.8 ps (about 6 ps from the delay calculation and about 6 ps from the extraction), and hold at
FF within 0.9 ps. Inside a partition, flat timing reads like the partition alone, within 0.1 ps on
the sort network. Take the models' figures as the block's timing, and expect the sign-off's
reports to read up to 22 ps better in setup.

Estimates
~~~~~~~~~

The SRAM has no layout in the kit, so every GDS holds it as an empty cell that you replace with the
memory's own layout. The SRAM also has only a typical timing view, which the sign-off derates by
10%. Every timing, power and drop figure that involves the SRAM is therefore an estimate, in every
revision, and so are the timing models that contain it.
