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

Scan
----

The block has 16 scan chains. Tie ``scan_en`` low in functional operation. The SRAMs are disabled
while ``scan_en`` is high.

Hand-off views
--------------

``make handoff`` builds the views of both revisions under ``build/handoff/revA/`` and
``build/handoff/revB/``, one folder per level. Revision A runs ``clk`` at 0.9804 ns and revision B
at 0.9412 ns. Revision B is a timing ECO of revision A with the same pins, outline and function, so
either can be placed in the same slot.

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
     - ``vxp_bank.lef``, ``vxp_keysort.lef``
     - none
     - placing and routing the level above
   * - timing models
     - ``LEVEL.ss.lib``, ``LEVEL.tt.lib``, ``LEVEL.ff.lib`` (partitions)
     - SS, TT, FF
     - timing the level above (SS for setup, FF for hold)
   * - netlist
     - ``LEVEL.v``
     - none
     - simulation with the cells' models, equivalence, and flat timing
   * - parasitics
     - ``LEVEL.ss.spef``, ``LEVEL.ff.spef``
     - SS, FF
     - flat timing; the kit has one set of RC rules, so both files hold the same extraction
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - all
     - timing the level in functional and scan shift mode

Each partition's timing model is written from its own extracted layout in a session of one corner,
from constraints without the driving cells, so that the model's arcs hold no input driver.
``make handoff`` then times the top from the partitions' LEF and models and compares the worst
paths across the partitions' edges with flat timing. The table gives that comparison
(``make handoff-check`` at commit dc595b0).

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS, views / flat (ps)
     - Hold at FF, views / flat (ps)
   * - A
     - +428.3 / +427.7
     - +37.4 / +36.9
   * - B
     - +389.1 / +388.5
     - +37.4 / +36.9

The views read 0.5 to 0.6 ps more slack than flat timing, which is within the models' rounding.

The SRAM has no layout in the kit, so every GDS holds it as an empty cell that you replace with the
memory's own layout. The SRAM also has only a typical timing view, which the sign-off derates by
10%. Every timing, power and drop figure that involves the SRAM is therefore an estimate, in both
revisions. The SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for the
port delays, which count from the mean clock arrival at the registers.
