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

``make handoff`` builds the GDS, the LEF abstract, the Liberty views at SS, TT and FF, the netlist,
the SPEF and the SDC of each level under ``build/handoff/``. The SRAM has no layout in the kit, so
the GDS holds it as an empty cell that you replace with the memory's own layout. The SDC files
source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for the port delays, which count
from the mean clock arrival at the registers.
