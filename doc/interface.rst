Kopje-VXP interface
===================

Kopje-VXP takes a tile-ordered point stream on a 64-bit AXI4-Stream slave port and returns one dense
16 x 16 x 8 voxel tile per input tile on a 256-bit AXI4-Stream master port. A register port on its own
clock holds the tile configuration and the counters. This page gives everything that is seen at the
pins, so that you can verify the block from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.02 GHz (0.9804 ns) in revision A and 1.0625 GHz (0.9412 ns) in revision B.
       Both streams are synchronous to it.
   * - ``reg_clk``
     - in
     - Register port clock, 50 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. It is synchronized to ``clk`` inside the block.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asynchronous assertion. It is synchronized to ``reg_clk``
       inside the block.

Both resets must be asserted together at power-up and held for at least two cycles of each clock.
In scan shift (``scan_en`` high) both clocks run at 100 MHz. A reset of both domains must follow every
scan session.

Point stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``pt_tvalid``
     - 1
     - in
     - Beat valid.
   * - ``pt_tready``
     - 1
     - out
     - Beat accepted on a rising ``clk`` edge with both ``pt_tvalid`` and ``pt_tready`` high.
   * - ``pt_tdata``
     - 64
     - in
     - Point: x in [15:0], y in [31:16], z in [47:32], intensity in [55:48]. Bits [63:56] are not read.
   * - ``pt_tlast``
     - 1
     - in
     - Last beat of a tile.

Coordinates and tile origins are 16-bit two's complement values, so a tile may span the sensor's
origin. Each tile is a sequence of beats ending with ``pt_tlast``. A tile may have any number of beats
from one upwards. Beats whose point falls outside the tile are dropped and counted, and a dropped beat
that carries ``pt_tlast`` still ends the tile.

``pt_tready`` can be low for many cycles. It is low while the core is in reset, while the SRAMs are
cleared after the core leaves reset, until the register side has acknowledged the core reset, and
while a tile waits for its configuration (see Configuration). It is never high in a cycle in which
the synchronized core reset is asserted, so no beat is accepted on the edge at which ``rst_n``
falls.

When a tile has no configuration available, its first beat and the beat after it can still be
accepted. They wait inside the block, and ``pt_tready`` stays low until a commit arrives.

After ``rst_n`` rises, ``pt_tready`` stays low through the 262nd rising ``clk`` edge, counting the
first edge after the rise as edge 1, and can first be high after the 263rd. The synchronizer releases
at the second edge, and the partition resets, the 256-cycle clear and the registers that report its
end take the other 261. ``pt_tready`` is also low while ``STATUS[4]`` is set. A read of ``STATUS``
returns the state at the ``reg_clk`` edge at which ``reg_ack`` rises, so a read that returns bit 4
set shows that ``pt_tready`` has been low since ``rst_n`` rose, up to that edge.

Voxel stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``vx_tvalid``
     - 1
     - out
     - Beat valid.
   * - ``vx_tready``
     - 1
     - in
     - Beat taken on a rising ``clk`` edge with both high.
   * - ``vx_tdata``
     - 256
     - out
     - Four slots of 64 bits, slot k in [64k+63:64k].
   * - ``vx_tuser``
     - 4
     - out
     - Slot mask. Bit k is set when slot k holds a point.
   * - ``vx_tlast``
     - 1
     - out
     - Set on beat 2047 of every tile.

Every output tile has exactly 2,048 beats. Beat k carries the voxel whose Morton key is k, empty
voxels included. The tiles leave in the order in which they arrived. Once ``vx_tvalid`` is high, the
beat and its data are held until taken, except at a core reset, which drops ``vx_tvalid`` at once.

Each slot has the following format. An empty slot is all zero and its mask bit is clear.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [6:0]
     - Local x, the point's position inside its voxel in units of 1/128 of the voxel
   * - [13:7]
     - Local y
   * - [20:14]
     - Local z
   * - [28:21]
     - Intensity
   * - [36:29]
     - x offset from the voxel mean, two's complement
   * - [44:37]
     - y offset from the voxel mean
   * - [52:45]
     - z offset from the voxel mean
   * - [53]
     - Overflow mark, in slot 3 of revisions A4, B4, C4, A5, B5 and C5 (see below). Zero in slots
       0 to 2 and in every slot of earlier revisions.
   * - [63:54]
     - Zero

The points of a voxel fill its slots in arrival order, from slot 0 upwards. A voxel holds four points
at most, and the mask is therefore one of 0000, 0001, 0011, 0111 and 1111. A fifth or later point to
a voxel is dropped and counted in that bank's overflow count.

In revisions A4, B4, C4, A5, B5 and C5, ``vx_tdata[245]`` (bit 53 of slot 3) is the overflow mark. It is set on
the beat of a voxel from which at least one point of the same tile was dropped because the voxel was
full. Such a voxel holds four points, so its mask is 1111 whenever the mark is set. The mark belongs
to its tile alone and never carries into another tile, across a buffer swap or a core reset. The
overflow counts are the same as without the mark. Like the rest of ``vx_tdata``, the bit has a value
only while ``vx_tvalid`` is high: after power-up it is unknown until the first beat, and between
beats it holds the last beat's mark. Revisions A3, B3, C3 and earlier carry no mark, and there you
must read the overflow counts to find out whether a tile lost points this way.

For a voxel with n points, the mean on each axis is ``floor((sum + floor(n / 2)) / n)``, where sum is
the total of the n local coordinates on that axis, so the mean is rounded to the nearest integer with
halves rounded up. Each offset is the local coordinate minus that mean, from -127 to 127.

Quantization
------------

For each axis the block computes the relative position ``rel = p - origin`` as a 17-bit signed value
from the two's complement point coordinate ``p`` and tile origin. With the axis's voxel shift s
(0 to 12), a point is in the tile when ``0 <= rel < 16 << s`` on x and y and ``0 <= rel < 8 << s`` on
z, on all three axes. The voxel index on an axis is ``rel >> s``, 4 bits on x and y and 3 bits on z.
The local coordinate is the remainder ``rel mod 2^s`` scaled to 7 bits, ``(rel mod 2^s) * 128 >> s``,
so a shift below 7 fills the low bits with zeros and a shift above 7 drops the low bits. With shift 0
the local coordinate is 0.

The Morton key interleaves the voxel indices from the least significant bit: key bits 0 to 10 are
x0, y0, z0, x1, y1, z1, x2, y2, z2, x3 and y3.

Register port
-------------

The register port uses a four-phase request and acknowledge handshake on ``reg_clk``. The host
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack``,
with ``reg_rdata`` valid on a read, at least one cycle later. The host then drops ``reg_req``, and the
block drops ``reg_ack`` in the next cycle. The host must hold its outputs stable while ``reg_req`` is
high and must not raise ``reg_req`` again until ``reg_ack`` is low. ``reg_rdata`` is zero while
``reg_ack`` is low and on every write. An access that waits for nothing is acknowledged at the second
``reg_clk`` edge that samples ``reg_req`` high.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``reg_req``
     - 1
     - in
     - Access request.
   * - ``reg_we``
     - 1
     - in
     - Write when high, read when low.
   * - ``reg_addr``
     - 6
     - in
     - Register address, one 32-bit register per address.
   * - ``reg_wdata``
     - 32
     - in
     - Write data.
   * - ``reg_ack``
     - 1
     - out
     - Access done. Never high while ``reg_rst_n`` is asserted.
   * - ``reg_rdata``
     - 32
     - out
     - Read data, valid while ``reg_ack`` is high.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x56585001
     - Block identifier.
   * - 0x01
     - ``ORIGIN_X``
     - RW
     - 0
     - [15:0] tile origin on x, two's complement.
   * - 0x02
     - ``ORIGIN_Y``
     - RW
     - 0
     - [15:0] tile origin on y.
   * - 0x03
     - ``ORIGIN_Z``
     - RW
     - 0
     - [15:0] tile origin on z.
   * - 0x04
     - ``SHIFT``
     - RW
     - 0
     - [3:0] voxel shift on x, [7:4] on y, [11:8] on z. A field written above 12 is stored as 12.
   * - 0x05
     - ``MODE``
     - RW
     - 0
     - [0] static mode when set, per-tile mode when clear.
   * - 0x06
     - ``COMMIT``
     - WO
     - 0
     - A write with bit 0 set sends the configuration (origins, shifts and mode) to the core.
       A write with bit 0 clear sends nothing and is acknowledged without waiting. Reads return
       zero.
   * - 0x07
     - ``STATUS``
     - RO, bit 8 W1C
     - 0
     - [2:0] configuration queue level, 0 while [5] is clear, [3] commit crossing, [4] core reset
       in progress, [5] snapshot valid, [8] core reset seen.
   * - 0x08
     - ``TILES``
     - RO
     - 0
     - Tiles started since the last core reset.
   * - 0x09
     - ``DROPS``
     - RO
     - 0
     - Points dropped as out of range since the last core reset.
   * - 0x0A to 0x0D
     - ``OVERFLOW0`` to ``OVERFLOW3``
     - RO
     - 0
     - Points dropped by bank 0 to 3 because their voxel was full, since the last core reset.

Other addresses read as zero, and writes to them and to read-only registers are acknowledged and
ignored. Register bits that the table does not name read as zero. The counters are 32 bits wide
and wrap.

Counter snapshots
~~~~~~~~~~~~~~~~~

The core sends a snapshot of its counters and its queue level to the register side continuously, a
new one at least every 80 ns while no reset is under way. ``TILES``, ``DROPS``, ``OVERFLOW0`` to ``OVERFLOW3`` and ``STATUS[2:0]``
return the latest snapshot, so a read of a counter while it counts returns a value that is at most
one snapshot old. The counters of one snapshot are taken in the same ``clk`` cycle. A read of
``TILES``, ``DROPS`` or an overflow count waits (``reg_ack`` stays low) until the register side holds
a valid snapshot, which it loses at every reset of either domain. ``STATUS`` never waits.

``STATUS[3]`` is set from the write to ``COMMIT`` until the configuration has entered the core's queue.
``STATUS[4]`` is set while the register side is realigning after a core reset. ``STATUS[8]`` is set
once for each core reset, when the register side sees it, so a write of 1 clears it even while that
reset lasts. It reads 1 after power-up.

Configuration
-------------

A commit sends the values of ``ORIGIN_X``, ``ORIGIN_Y``, ``ORIGIN_Z``, ``SHIFT`` and ``MODE`` at the time
of the write into a queue of four entries on the core side. Writes to these registers after a commit
do not change it. The write to ``COMMIT`` is acknowledged when its values are taken for crossing. If a
previous commit is still crossing, the acknowledge waits until that one has entered the queue. The
core does not take a commit from the crossing while its queue is full, so a commit to a full queue
waits, with ``STATUS[3]`` set, until the next tile takes an entry. When the queue has room and no
reset is under way, a commit enters the queue and ``STATUS[3]`` clears within 5 ``reg_clk`` cycles of
its acknowledge. No commit is ever lost except at a reset (below).

At the first beat of every tile the core takes the oldest queued entry, which then applies to that
whole tile. If the queue is empty, a tile uses the configuration of the previous tile when that
configuration was committed in static mode (``MODE[0]`` set), and otherwise the first beat waits inside
the block until a commit arrives. So in per-tile mode the n-th commit applies to the n-th tile,
and in static mode a configuration stays in force until the next commit. The mode travels with each
commit and is not read from ``MODE`` at any other time.

A tile starts, takes its queue entry and counts in ``TILES`` when its first beat leaves the block's
input register. While the pipeline is stalled or the tile waits for a configuration, that can be long
after ``pt_tready`` accepted the beat. In static mode a commit applies to the first tile that starts
after it has entered the queue. For a tile whose first beat arrives at about the same time, the order
is free.

Each tile's configuration is kept with its points inside the block, so later commits never change a
tile that has started.

Resets
------

The first beat accepted after a core reset starts a new tile. If the core was reset in the middle of
a tile, the source must drop the rest of that tile before it sends again. The table gives the
outcomes of revisions A5, B5 and C5. In earlier revisions a write to ``COMMIT`` at the edge at which
the register side sees a core reset can take the place of the static resend, and a register reset
alone can put the last commit into the queue a second time.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - The tiles in flight are lost. ``vx_tvalid`` and ``pt_tready`` fall at once. The configuration
       queue, the current configuration and the counters are cleared, and every SRAM is written with
       zeros. The register file keeps its values. The register side sees the reset, sets
       ``STATUS[4]`` and ``STATUS[8]``, drops any commit that is still crossing and, if the last
       commit was in static mode, sends that commit again. ``pt_tready`` stays low until the SRAMs are
       clear and the register side has acknowledged the reset.
   * - ``reg_rst_n`` alone
     - The register file returns to its reset values, a commit that is still crossing is lost unless
       the core has already queued it, and the snapshot is invalidated. The core keeps its queue, its
       current configuration and its counters, and both streams go on. ``reg_ack`` and
       ``reg_rdata`` are low from the fall of ``reg_rst_n`` until the register side has been reset,
       one ``reg_clk`` edge after its synchronizer releases. A ``reg_req`` that is high then starts
       a new access. The register side also forgets the last commit, so a later core reset sends no
       configuration again until the next commit.
   * - both
     - Both of the above.
   * - commit meets ``rst_n``
     - The commit is lost, whether it was queued or still crossing, except for the static resend.
   * - commit meets ``reg_rst_n``
     - The commit is kept if the core had taken it into the queue, and lost otherwise. Read
       ``STATUS[2:0]`` to see which.
   * - commit during a core reset
     - A commit acknowledged before the ``reg_clk`` edge at which the register side sees the core
       reset (the edge at which ``STATUS[4]`` rises) is still crossing then, so it is dropped, or
       sent again when static. A write to ``COMMIT`` that would be acknowledged at that edge waits,
       so it follows the static resend. A commit written after that edge, while the register side
       realigns, waits in the crossing, with ``STATUS[3]`` set, and enters the queue once the
       realignment has ended.
   * - ``reg_req`` held across ``reg_rst_n``
     - The request is served again after the reset, with the register values after reset, so the
       host must drop ``reg_req`` when it resets the register side.

Between its reset and the register side's acknowledge, the core holds both crossings idle, so that
neither side acts on a stale request. This holds for a core reset of any length, including one
shorter than a ``reg_clk`` cycle. ``STATUS[4]`` clears within 7 ``reg_clk`` cycles after both resets
have ended.

A core reset that begins while ``STATUS[4]`` is set may join that realignment. It then sets
``STATUS[8]`` no second time and drops nothing more.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Scan shift when high. Tie low in functional operation.
   * - ``scan_in``
     - 16
     - in
     - Chain inputs.
   * - ``scan_out``
     - 16
     - out
     - Chain outputs.

The chains are 0 and 1 in bank 0, 2 and 3 in bank 1, 4 and 5 in bank 2, 6 and 7 in bank 3, 8 to 11
in the key-and-sort partition, 12 to 14 on ``clk`` in the top and 15 on ``reg_clk``. While
``scan_en`` is high the SRAMs are disabled and every clock gate passes its clock. The four reset
synchronizer flip-flops are not on a chain.
