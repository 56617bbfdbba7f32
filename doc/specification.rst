Kopje-VXP specification
=======================

Kopje-VXP is the Morton-order voxel packer of an automotive lidar perception SoC. It quantizes a
tile-ordered point stream into 11-bit Morton keys, sorts each batch of points by key, fills four bank
partitions of SRAM by read-modify-write, and drains the banks into a dense 16 x 16 x 8 voxel tile, one
voxel per cycle. The block is built in ASAP7 as a hierarchy of four bank partitions, one key-and-sort
partition and a top. Revision A runs at 1.02 GHz, and revisions B and C, made by timing ECO on
revision A's routed database, at 1.0625 GHz and 1.125 GHz.

What is seen at the pins and registers is specified in the Kopje-VXP interface document. This document
is the plan behind it: units, partition interfaces, clocking, floorplan and the sizes and margins that
follow from them.

Data flow
---------

A point enters through the top's input register and crosses into the key-and-sort partition
(``u_keysort``). The quantizer subtracts the tile origin, range-checks and shifts each coordinate and
forms the Morton key and the 29-bit point record. The batch unit collects up to ``SORT_W`` points of
one tile, the bitonic network sorts their tags by (key, arrival index), and the serializer sends the
records out one per cycle in that order. The distributor sends each point to the bank given by key
bits [1:0], over one bus broadcast to all four banks.

Each bank (``u_bank0`` to ``u_bank3``) fills one of its two buffers while the other drains. The fill
engine reads the voxel word, inserts the record and writes the word back. The drain reads the 512
words of the other buffer in address order, computes the offsets from each voxel's mean, pads the
empty slots and writes zero back, so that the buffer is empty for its next fill. The top merges the
four drains in two levels onto the voxel stream, so that beat k comes from bank k mod 4.

Internal formats
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Width
     - Content
   * - point record
     - 29
     - [6:0] local x, [13:7] local y, [20:14] local z, [28:21] intensity
   * - Morton key
     - 11
     - [1:0] bank, [10:2] bank address
   * - bank address
     - 9
     - [8] SRAM of the buffer, [7:0] word
   * - voxel word
     - 128
     - slot k in [29k+28:29k] for k = 0 to 3, [118:116] count (0 to 4), [119] overflow flag,
       [127:120] zero
   * - configuration
     - 61
     - [47:0] origin (x in [15:0], y in [31:16], z in [47:32]), [59:48] shifts (x in [51:48], y in
       [55:52], z in [59:56]), [60] static mode
   * - distribution beat
     - 39
     - [28:0] record, [37:29] bank address, [38] end of tile
   * - drain beat
     - 212 + 4, and 1 for the overflow flag in revisions A4 to C5
     - four 53-bit slots (the low 53 bits of the output slot) and the slot mask

The drain beat leaves out the 11 zero bits of each output slot, and the top adds them at the voxel
pins. This saves 44 wires of each drain bus across the top band.

Hierarchy and units
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Units
   * - top
     - ``kopje_vxp``
     - 1
     - ``vxp_rst_sync``, ``vxp_regport``, ``vxp_cdc``, ``vxp_in_reg``, ``vxp_seq``, ``vxp_merge``,
       ``vxp_count``
   * - key-and-sort partition
     - ``vxp_keysort``
     - ``u_keysort``
     - ``vxp_quant``, ``vxp_morton``, ``vxp_batch``, ``vxp_bitonic``, ``vxp_serial``, ``vxp_dist``
   * - bank partition
     - ``vxp_bank``
     - ``u_bank0`` to ``u_bank3``
     - ``vxp_bank_fifo``, ``vxp_rmw``, ``vxp_drain``, ``vxp_bank_ctl``, four ``vxp_sram``
       (``u_sram_a0``, ``u_sram_a1``, ``u_sram_b0``, ``u_sram_b1``)

SRAMs, clock gates and synchronizers stand behind the wrappers ``vxp_sram``, ``vxp_clock_gate``,
``vxp_sync`` and ``vxp_rst_sync``. The SRAM is the kit's ``fakeram_256x128``. Its project simulation
model replaces the word on a write, because the kit's model ORs the new data into it.

Top units
~~~~~~~~~

``vxp_in_reg`` is a two-entry skid register at the point pins, so that ``pt_tready`` comes from a
register. It sends beats into the key-and-sort partition while it holds a credit, and holds the first
beat of a tile until ``vxp_seq`` has a configuration for it.

``vxp_seq`` holds the four-entry configuration queue and the current configuration. When the first
beat of a tile leaves ``vxp_in_reg``, it takes the oldest entry (or reuses a static current
configuration) and drives it on ``cfg_*`` in the same cycle as ``in_valid``. It counts started tiles,
and it swaps all four banks together when every bank reports ``seq_ready``. After a swap it ignores
``seq_ready`` for six cycles, which covers the registered round trip to the banks.

``vxp_regport`` decodes the register port and holds the register file. ``vxp_cdc`` holds both
handshakes (configuration into the core, counter snapshot out of it) and the reset notices.
``vxp_count`` counts drops, overflows per bank and started tiles. ``vxp_merge`` holds merge level one
(banks 0 and 1, banks 2 and 3), merge level two and the two-entry output skid register at the voxel
pins, and counts beats for ``vx_tlast``.

Key-and-sort units
~~~~~~~~~~~~~~~~~~

The receive FIFO holds eight points, and a configuration FIFO of the same depth holds the
configuration of every tile whose first point is in the receive FIFO. A configuration is popped when
the first point of its tile leaves the receive FIFO for ``vxp_quant``, so each tile is quantized with
its own configuration however the tiles queue inside the partition. The first point after reset, and
every point after one with ``in_last``, starts a tile.

``vxp_quant`` and ``vxp_morton`` form the key and the record as the interface document states, and
report a dropped point on ``cnt_drop``. A dropped point with ``in_last`` still ends the tile.

``vxp_batch`` writes each in-range point's record into the filling record buffer at its arrival index
and closes the batch when it holds ``SORT_W`` points or the tile ends. A batch never spans two tiles,
and a tile that ends with a dropped point may close an empty batch that only carries the end of the
tile. There are three record buffers: one filling, one in the network and one being serialized.

``vxp_bitonic`` sorts the tags of one batch. A tag is the key, the arrival index and a valid bit
(16 bits at ``SORT_W`` = 16), and invalid tags sort last. The network has a register rank after every
two compare-exchange stages and holds one batch at a time. The 29-bit records never enter it.

``vxp_serial`` reads the records by the sorted indices, one per cycle, and follows the last point of
a tile with an end-of-tile token. ``vxp_dist`` keeps a credit count for each bank, sends a point when
its bank has a credit, and sends the end-of-tile token to all four banks at once when every bank has
a credit.

``SORT_W`` is the partition's sizing parameter, 8 or 16, set by the first synthesis count (see
Sizes). Throughput is one point per cycle at either width.

Bank units
~~~~~~~~~~

``vxp_bank_fifo`` holds 16 distribution beats. ``vxp_rmw`` fills the current fill buffer. It keeps the
word of the last voxel it touched in a held-word register with its address and a valid bit. A point
to the held voxel is inserted in the next cycle with no bubble. This loop (address compare, slot
select, count increment and insert) is one cycle and is not pipelined. A point to another voxel costs
two cycles. In the first the new word is read. In the second the held word is written back to its
SRAM, and the point is inserted into the word just read, which becomes the held word. The held word
does not change in between, so it needs no separate write-back register, and a read never meets a
pending write-back, so the plan's write-back bypass is not needed. The
end-of-tile token writes the held word back, clears the valid bit and then reports fill done, so no
word of one tile is left for the next.

A point to a voxel that already holds four points is dropped. ``vxp_rmw`` then sets the overflow flag
(bit 119) of the stored word and pulses ``cnt_overflow``, which the top counts per bank. The flag is
only a record in the SRAM word. The drop decision reads the count, and the drain writes the word
back as zero. Up to revisions A3, B3 and C3 the drain reads bits 118 to 0 alone, so the flag reaches
no port and no register, and the per-bank overflow counts are the only place where you can see an
overflow. Revisions A4, B4, C4, A5, B5 and C5 send it with the voxel as the overflow mark (see Overflow mark).

``vxp_drain`` reads addresses 0 to 511 of the drain buffer, computes the offsets, pads, writes zero
back and pushes each voxel into a four-beat output queue. It sends a beat while it holds a credit from
merge level one. ``vxp_bank_ctl`` keeps the buffer state. After every reset it writes zero into all
four SRAMs in parallel (256 cycles) and then raises ``seq_cleared``. It raises ``seq_ready`` when the
fill buffer has seen its end of tile and the drain is idle, and swaps the buffers at ``seq_swap``.

Each SRAM wrapper holds chip enable low while ``scan_en`` is high, and gates the macro's clock with
its chip enable.

Partition interfaces
--------------------

Every functional port of a partition is registered inside the partition, and every top net between
partitions starts and ends at a top register. The clock, ``scan_en``, ``scan_in`` and ``scan_out`` are
exempt. Because a ready signal would arrive several cycles late, every link uses credits. The sender
starts with as many credits as the receiver has buffer entries, spends one per beat, and gets one back
for each one-cycle pulse on the ready port, which the receiver sends when it frees an entry.

.. list-table::
   :header-rows: 1

   * - Link
     - Ports
     - Credits
     - Round trip (cycles)
   * - top to key-and-sort
     - ``in_valid``, ``in_data[55:0]``, ``in_last``, ``in_ready``, ``cfg_valid``, ``cfg_origin[47:0]``,
       ``cfg_shift[11:0]``
     - 8
     - 5
   * - key-and-sort to each bank
     - ``dist_valid``, ``dist_data[38:0]``, ``dist_ready``
     - 16 per bank
     - 7
   * - each bank to merge level one
     - ``drn_valid``, ``drn_data[211:0]``, ``drn_mask[3:0]``, ``drn_ready``, and ``drn_overflow``
       in revisions A4 to C5
     - 2 per bank
     - 6

The first link needs one beat per cycle, so its credits must exceed its round trip. A bank drains one
beat every four cycles, so two credits cover a round trip of up to eight cycles. The bank FIFO's 16
entries cover the distribution round trip and hold the next tile's points during a swap.

The key-and-sort partition reports each dropped point as a pulse on ``cnt_drop``, and each bank each
overflow as a pulse on ``cnt_overflow``. ``seq_swap`` is a one-cycle pulse from the top. ``seq_ready``
and ``seq_cleared`` are levels. ``seq_ready`` falls in the cycle after a bank registers ``seq_swap``
and stays low at least until that bank has drained a tile.

The partitions take ``rst_n`` as a synchronous reset. The top registers its synchronized core reset
once more before each partition, and each partition registers it again and fans it out through a
small register tree.

Key-and-sort partition ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The key-and-sort partition's ports behave as follows. This is the partition's contract with the top,
and its own testbench checks it.

- ``in_data`` and ``in_last`` are read only with ``in_valid``, and ``cfg_origin`` and ``cfg_shift``
  only with ``cfg_valid``. The top raises ``cfg_valid`` with the first point of every tile, a tile that
  reuses a static configuration included.
- The distribution bus carries the serializer's stream in order, at most one beat a cycle. A beat that
  waits for a credit holds back every beat behind it. With a point offered in every cycle and every
  bank ready, the bus carries a beat in every cycle once the pipeline has filled, tokens included.
- A point raises the ``dist_valid`` bit of its own bank alone. The end-of-tile token raises all four in
  the same cycle. Bits [37:0] of a token carry no meaning, and a bank reads only bit 38 of it.
- Each dropped point gives one ``cnt_drop`` pulse, before the token of its tile leaves.
- ``rst_n`` is low for at least two ``clk`` cycles, because the top's synchronizer releases its
  output two edges after the pin rises. For two cycles after the first edge that samples ``rst_n``
  low, the outputs can still carry beats, credits and drop pulses, which the top discards. After that
  they stay low until new points arrive. A point is taken from the third edge that samples ``rst_n``
  high. The top sends none before the banks are cleared, 256 cycles later.

Bank partition ports
~~~~~~~~~~~~~~~~~~~~

This is the contract of a bank partition at its own ports, cycle by cycle. The partition bench holds
every output to it in every cycle, whether a beat is valid or not. Edges are the rising edges of
``clk``, and edge e samples the inputs. Every output comes from a register, so it changes just after
an edge, and cycle e is the cycle that follows edge e.

A beat that ``dist_valid`` marks at edge e enters the 16-entry FIFO and can be taken from cycle
e + 1. While the fill is open, the fill engine takes the head of the FIFO in every cycle, except in
the cycle after it took an end-of-tile beat or a point to a voxel other than the held one. The held
voxel is that of the last point taken since the last end-of-tile beat or reset. Each take returns
its credit, so ``dist_ready`` is high in the cycle after the take. A point to a voxel that already
holds four points is dropped, and ``cnt_overflow`` is then high in the second cycle after the take
for the held voxel, or in the third for another voxel. The record and address of an end-of-tile
beat are ignored, and the fill closes in the cycle after that beat's ``dist_ready`` pulse.

A ``seq_swap`` pulse sampled at edge e swaps the buffers at edge e + 1. The fill then opens on the
other buffer, and the drain reads word 0 of the filled buffer in cycle e + 1. The drain reads one
word in every second cycle, a read followed by the write-back of zero, and reads as early as it can
while fewer than four of its voxels have been read and not yet sent. A voxel read in cycle r can be
sent from cycle r + 3. The drain sends the voxels in address order, at most one per cycle, in each
cycle in which it holds a credit or a credit returns (``drn_ready`` sampled high at the edge that
starts the cycle), and ``drn_valid`` is high in the cycle after the send. ``drn_data`` and
``drn_mask`` change only with a beat and hold it until the next one, and so does ``drn_overflow``
in revisions A4, B4, C4, A5, B5 and C5, which is the voxel's overflow flag. Beat k of a drain carries
bank address k in the drain beat format, with the slots, means and offsets that the Kopje-VXP
interface gives for the voxel stream and the empty slots zero.

The drain is idle from the third cycle after it reads word 511. ``seq_ready`` is high in cycle
t + 1 when, in cycle t, the clear is done, the fill is closed, the drain is idle and no
``seq_swap`` was sampled at edge t. It therefore rises in the cycle after the fill closes or in the
fourth cycle after the last read, whichever comes later, and falls in cycle e + 1 after a swap
sampled at edge e. You must give exactly one one-cycle ``seq_swap`` pulse for each rise of
``seq_ready``, in a cycle in which ``seq_ready`` is high.

If ``rst_n`` is sampled low at edges n to m - 1 and high at edge m, the units are reset at edges
n + 2 to m + 1. Up to edge n + 1 the partition works on as normal, so a beat can still leave in
cycle n + 1. ``dist_valid``, ``drn_ready`` and ``seq_swap`` are ignored at edges n + 1 to m + 1. A
point or token not taken by cycle n is lost and its credit never returns, and so is a voxel not sent
by cycle n. After the reset the FIFO has 16 free entries and the drain holds two credits, so the
senders start again with full credits. The outputs take the values below from cycle n + 2 until
they next change.

.. list-table::
   :header-rows: 1

   * - Output
     - From cycle n + 2
   * - ``dist_ready``, ``drn_valid``, ``seq_ready``, ``seq_cleared``, ``cnt_overflow``
     - 0
   * - ``drn_data``, ``drn_mask``, ``drn_overflow``
     - the last beat, held across the reset (unknown until the first beat after power-up). A beat
       sent in cycle n + 1, whose ``drn_valid`` the reset clears, also loads them, so they can show
       that voxel instead.
   * - ``scan_out``
     - zero in the RTL, the chain outputs in the netlist

The clear writes zero into all four SRAMs, and ``seq_cleared`` rises at edge m + 257, the 256th
edge after the last reset edge. The fill opens at the same edge.

Overflow mark
-------------

Revisions A4, B4, C4, A5, B5 and C5 carry the overflow flag of each voxel word to the voxel stream as
``vx_tdata[245]``. They add it to A3, B3 and C3 as a functional ECO on the routed layouts. The fill
engine, the SRAM words, the clear and the counts are as before.

In the bank, ``vxp_bank_ctl`` returns bit 119 of the word that the drain reads, from the buffer being
drained. ``vxp_drain`` registers it beside the voxel word, keeps it beside each queue entry, and
registers the head entry's flag with slot 3's beat, which drives the new output ``drn_overflow``. In
the top, merge level one keeps each bank's flag beside the upper half of each input buffer entry and
of its pair register. Level two keeps it beside the upper half of each side buffer entry and of the
main and skid output registers, and the main register's flag drives ``vx_tdata[245]``. Each new
register takes the clock gate of the data it goes with, so the flag loads in the same cycles as its
beat. None of them has a reset, like the beat data.

.. list-table::
   :header-rows: 1

   * - Level
     - New registers
   * - bank
     - ``u_drain.voxel_overflow``, ``u_drain.g_queue[0..3].stored_overflow``,
       ``u_drain.g_beat[3].g_overflow.slot_overflow``
   * - top
     - ``stored_overflow`` of the eight level-one buffer entries and the two pair registers, of the
       four side buffer entries, and ``u_merge.main_overflow`` and ``u_merge.skid_overflow``

The drain's write of zero after each read and the clear after a core reset both cover bit 119, so a
flag never outlives its tile.

Throughput
----------

A tile drains in 2,048 cycles, one voxel per cycle, while the other buffer fills at one point per
cycle spread over the banks. Each drain runs up to four beats ahead into its output queue, so the
16 beats held in the queues cover the few cycles of a swap, and the steady-state tile period is the
drain time plus at most 1%: 2,068 cycles. The workload run of the testbench prints it as
``FIGURE tile_cycles``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - ``clk``
     - 0.9804 ns (revision A), 0.9412 ns (revision B), 0.8888 ns (revision C)
     - 10 ns
   * - ``reg_clk``
     - 20 ns, asynchronous to ``clk``
     - 10 ns

The modes are func (``scan_en`` low) and shift (``scan_en`` high). Each reset passes a two-flop
synchronizer with asynchronous assertion and synchronous release. These four flip-flops are the only
ones with an asynchronous reset, and they are not on a scan chain. Every other register has a
synchronous reset or none. A clock gate in front of registers with a synchronous reset has the reset
ORed into its enable.

The output of the core reset synchronizer is ANDed into ``pt_tready`` and ``vx_tvalid``, and that of
the register reset synchronizer into ``reg_ack``, so no transfer completes on the edge at which a
reset asserts.

Only one register of each unit samples a synchronizer's asynchronous assertion, and every other
register takes the reset from it at a clock edge. On the core side these are ``core_release``, in
front of the top's unit reset registers, and the reset register in front of each partition. In A5,
B5 and C5 the register side takes its reset from ``reg_rst_q``, which samples the register reset
synchronizer, so the commit request toggle and the register notice are reset at the same edge.
``reg_ack`` and ``reg_rdata`` are gated by both the synchronizer and ``reg_rst_q``, so they fall at
once and stay low until the register side has been reset. In earlier revisions every register of
the register side took the assertion from the synchronizer through its own path.

A reset's assertion reaches these outputs and ``reg_rdata`` through the synchronizer's clear arc,
without a clock. It must settle within one period of the clock that samples the output, less the
output delay, as a clocked change would. In func, ``reg_ack`` and ``reg_rdata`` are therefore low
within 10 ns of the fall of ``reg_rst_n``, and ``pt_tready`` and ``vx_tvalid`` within 588.2 ps and
539.2 ps of the fall of ``rst_n`` in revision A. In shift, every one of these outputs has 5 ns.

After a core reset, ``pt_tready`` rises after a fixed number of ``clk`` edges, counted from the first
edge after ``rst_n`` rises as edge 1. Every stage below is a register, and the clear writes one word
of each SRAM per cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edges
     - Last edge
   * - Core reset synchronizer releases
     - 2
     - 2
   * - Top's reset register in front of each partition
     - 1
     - 3
   * - Bank's entry reset register and its fan-out register
     - 2
     - 5
   * - SRAM clear of 256 words, ending with ``seq_cleared``
     - 256
     - 261
   * - ``vxp_seq`` registers ``seq_cleared``
     - 1
     - 262
   * - ``vxp_in_reg`` registers ``pt_tready``
     - 1
     - 263

``pt_tready`` therefore rises at the 263rd edge at the earliest. It rises later only when the
register side acknowledges the core reset after the clear has ended (Reset notices below). A
synchronizer that released at the first edge would give 262.

Crossings
~~~~~~~~~

Each crossing passes a two-flop synchronizer (``vxp_sync``).

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - commit request toggle
     - ``reg_clk``
     - ``clk``
     - synchronizer
   * - commit acknowledge toggle
     - ``clk``
     - ``reg_clk``
     - synchronizer
   * - commit payload (61 bits)
     - ``reg_clk``
     - ``clk``
     - qualified by the request toggle
   * - snapshot request toggle
     - ``clk``
     - ``reg_clk``
     - synchronizer
   * - snapshot acknowledge toggle
     - ``reg_clk``
     - ``clk``
     - synchronizer
   * - snapshot payload
     - ``clk``
     - ``reg_clk``
     - qualified by the request toggle
   * - core reset notice
     - ``clk``
     - ``reg_clk``
     - synchronizer
   * - register reset notice
     - ``reg_clk``
     - ``clk``
     - synchronizer
   * - core reset acknowledge
     - ``reg_clk``
     - ``clk``
     - synchronizer
   * - register reset acknowledge
     - ``clk``
     - ``reg_clk``
     - synchronizer

A source register holds each payload unchanged while its request toggle differs from the
synchronized acknowledge, and the receiver reads the payload only in the cycle in which it sees the
toggle change.

Reset notices
~~~~~~~~~~~~~

A reset of one domain alone must realign both handshakes, however short it is. Each domain therefore
remembers its own reset in a notice register. After its reset, a domain raises its notice and holds
it until the synchronized acknowledge from the other domain is high, then lowers it and waits until
the acknowledge is low again. The other domain's acknowledge register simply follows the synchronized
notice. A domain holds both handshakes idle, with its toggles at zero, while its own notice sequence
runs or while it acknowledges the other domain's notice, so both sides leave the hold with their
toggles at zero. The core also holds ``pt_tready`` low until its own notice sequence has ended.
The register side's acknowledge of the core notice is ``STATUS[4]``, so ``pt_tready`` is low while
``STATUS[4]`` is set, and rises no earlier than the fourth ``clk`` edge after the ``reg_clk`` edge that
clears it (two edges of synchronizer, the notice register and ``vxp_in_reg``). When ``reg_rst_n`` is
still low at the end of the clear, this sequence sets the time at which ``pt_tready`` rises.

A request that the register side launches just after it leaves the hold is seen by the core once the
core leaves its hold, because the core only compares toggles and never clears its request
synchronizer. When the register side first acknowledges a core notice, it drops a commit that is
still crossing and, if its last committed payload was static, loads that payload again, which makes
the static resend. In A5, B5 and C5 a write to ``COMMIT`` waits at that edge, as it waits while a
commit is crossing, so it never takes the place of the resend.

Floorplan
---------

The die is 362.88 um wide (east to west) and 192.51 um tall, a ratio of 1.88 with the long side
north, fixed at RTL freeze. The partitions' heights follow the two stacked SRAMs of a bank
(168.48 um), and the widths follow their cell area at the starting utilization. The channels are
11.664 um wide and the top band 24 um tall, which brings the smaller partitions of the first
synthesis near 2:1 while the band keeps room for the merge buses. The top band along the north edge holds
the register port and crossings at the west end, then merge level one for banks 0 and 1, the input
register, merge level two with the output register, and merge level one for banks 2 and 3. Below it
the partitions stand in one row, from west to east bank 0, bank 1, the key-and-sort partition, bank 2
and bank 3, with plain channels of 11.664 um between them (12 um at most). Partition widths and channels are
whole multiples of eight placement sites, so that every partition pin lands on the top's M5 tracks.

The point pins stand over the key-and-sort partition and the voxel pins beside them, in the stream
switch's order (``flow/stream_pins.txt``). Clocks, resets, the register port and the scan pins are on
the west edge. Every partition pin is on the north edge, on M5. Each level's signal pins keep the
layer, place and size of revision A as released: the floorplan lays them from the level's pin list
(``flow/pins/``), and ``make check-pins`` compares every final layout with that list.

Row inset
~~~~~~~~~

Every shape of a level lies inside its die, so that the block and each partition abut their
neighbours without overlap. Where a row lies on a die edge, its outer rail is centred on the edge,
and the shapes drawn on it stand past the edge: the via stacks from the rail to the M5 straps and the
M5 pads over them reach 23 nm out, and the cells' own drawing in that row (gate cut) 22 nm (run
overhang-1). The rows therefore stop one row height (0.270 um) short of the north and south edges of
each partition and of the top's north edge. One row is the least inset that keeps every row on the
kit's grids: the M2 tracks repeat every 0.270 um from the die origin, so rows that start on a whole
row keep the cells' pins on the same tracks, and the 23 nm shapes then end 247 nm inside the edge.
The top's core is held back one row at its south edge as well: no row stands there, since the
partitions do, but the grid runs its M7 straps, which are the top's supply pins, 9 nm past the
core's north and south edges (the half width of a rail), and a core on the die edge put them past
it. The rails, straps and supply pins then end inside the die by construction, with no step after
the grid: the top's M7 straps run from 0.261 to 192.249 um, the partitions' M6 straps end on their
west and east edges. No shape stands past a west or east edge, where the rows end on cell
boundaries (run overhang-1); the SRAM columns stand flush with those edges. The dies, the partitions' places in the top, the SRAMs' places and
orientations and every signal pin stay as revision A has them. The SRAMs and the partitions keep
their places on the die edges, across the bands that the core keeps clear. ``make check-floorplan`` fails a
row that comes within one row of a north or south die edge, and ``make check-die-shapes`` fails any
shape of a level's GDS or LEF outside its die.

A bank holds its four SRAMs (16.72 x 84 um, pins on M4 along one side) in two columns of two, flush
with the bank's west and east edges. The west column is mirrored so that both columns face a logic
column in the middle, which holds the fill loop at mid-height beside all four macros. The
key-and-sort partition has the quantizer and record buffers at its north end, the network below them
with the lanes stacked down the column so that each exchange runs north and south, and the serializer
and distributor back at the north end.

The top routes its horizontal wires in the top band on M4 and M6, and crosses a partition only on M7,
which runs north and south. With the two-level merge no vertical cut of the band carries more than
about 340 signals (one 216-bit pair stream, the 39-bit distribution bus with its valids and credits,
the configuration and control), against about 530 usable M4 and M6 tracks in the 24 um band. The
global router found no overflow in the band (run route-2).

Power grid
~~~~~~~~~~

Partitions have M1 and M2 rails with M5 and M6 straps. M5 crosses the SRAMs to reach their M4 supply
pins, and the partition's supply pins are on M6. The top adds M7 straps. The 3% static drop is shared
between the levels, 1.5% for each partition and 1.5% for the top, at the SS corner. Each SRAM counts
with 2.5 mW added to its Liberty figure. At the top each partition counts with the power of its own
sign-off run, SRAMs included.

Timing
------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - corners
     - SS 0.63 V 100 C for setup, SS and FF for hold, 5% derates early and late on cells and nets
   * - SRAM
     - typical view only, so 10% derate; clock to output 218 ps, setup and hold 50 ps
   * - uncertainty
     - setup 29.5 ps (3% of the period, rounded up), hold 8 ps
   * - point port
     - input delay 40% of the period, ``pt_tready`` output delay 40%
   * - voxel port
     - output delay 45% of the period, ``vx_tready`` input delay 45%
   * - register port
     - 50% of 20 ns, input and output
   * - scan ports
     - 50% of 10 ns in shift

Port delays count from the mean clock arrival at the registers, and the first and last register of
every top port stands next to its pin. Logic between registers is sized for revision B's 941 ps,
because the ECO takes about 40 ps from every path and may change at most 4% of the instances. The
flow therefore aims about 40 ps inside the revision A period on the fill loop, the sort network and
the top's hops, while the sign-off constraints keep the specification's period. LVT is the base
threshold, and SLVT is used only on critical paths, well under the 35% cap.

The SRAM clock pins take a branch of the bank's tree about 40 ps ahead of its registers. The read
path has the slack, and the early clock covers most of the 50 ps hold at the SRAM inputs. Partitions
keep at least 6 ps of hold margin inside, because flat timing across the hierarchy reads a few
picoseconds worse than a partition alone.

Revision B
----------

Revision B runs ``clk`` at 0.9412 ns by a timing ECO on revision A's routed databases. Its
constraints (``constraints/revb/``) keep every budget at its percentage of the new period, the setup
uncertainty at the locked 29.5 ps (3% of 0.9412 ns would be 28.2 ps) and the hold uncertainty at
8 ps. The register port and scan shift keep their clocks.

The function, the clock trees, the partition and macro placement, the pins and the outline are
frozen. The ECO may resize cells, swap their threshold and add buffers, with at most 4% of a level's
instances changed. It never removes a cell, rebuilds logic or touches a clock tree cell, and unchanged
cells stay where they are. The partitions go first, and the top then runs with their revision B
views. The ECO stage repairs a level only where its functional setup slack is under 10 ps or a hold
slack is negative. Hold is not padded, because the period does not move a hold check.

Because the logic was sized for about 40 ps inside the revision A period, every level already meets
revision B on revision A's layout, with 35 ps of flat setup slack left on the sort network. The ECO
therefore changes no instance at any level. The run record of revision B gives the paths by class.

Revision C
----------

Revision C runs ``clk`` at 0.8888 ns (1.125 GHz) by a timing ECO on the same routed databases of
revision A, under the rules of revision B. Its constraints (``constraints/revc/``) keep every budget
at its percentage of the new period. The point stream has 355.6 ps and the voxel stream 400.0 ps,
each rounded up to the next 0.1 ps so that the budget is never smaller than its share. The setup
uncertainty stays at 29.5 ps and the hold uncertainty at 8 ps, and the register port and scan shift
keep their clocks.

The ECO stage repairs setup in three steps, each only while the level is still short of its 10 ps
margin. It first swaps cells on the failing paths to SLVT, then sizes them, and only then adds
buffers. Hold is checked again at FF in both modes after the repair, because a faster cell also
shortens the hold paths that start behind it, and is repaired where it is negative. The setup
repair itself keeps hold on the paths that it speeds up, and adds a hold buffer where a swapped
register would bring a scan input under about 10 ps. The margin is read by the layout tools' own timer on
the flow's extraction, which reads like flat timing across the hierarchy and up to 22 ps worse than
the sign-off.

Revision A's layout misses revision C only in the key-and-sort partition, on the sort network's
cross-stage paths, by 17 ps in flat timing. The ECO changes that partition alone, and the banks and
the top keep revision A's layout. The run record of revision C gives the paths, the changes and the
cause of the gap between the sign-off and flat timing.

Delivered layouts (A5, B5 and C5)
---------------------------------

The delivered layouts carry the overflow mark and the commit and reset mends, added by one
functional ECO on each level's routed database (``eco/commit_reset``, ``eco/overflow``). The ECO
adds cells and reconnects pins, and moves, resizes or removes no start cell.

A5 is A3 with that ECO, so revision A keeps its power recovery. B5 and C5 are B2 and C2 with it.
Revision B allows at most 4% of a level's instances to be changed against the signed-off revision A
layout, and the power recovery of B3 and C3 resized about two thirds of each level's logic cells, so
the delivered revisions B and C carry no power recovery. Each level of B5 and C5 is judged against
A2 with that limit. B5 takes C2's key-and-sort partition, the revision C timing ECO on A2's, which
meets revision B's clock as well. B2's own partition is A2's unchanged, which the sign-off's frozen
check cannot judge.

Power recovery (A3, B3 and C3)
------------------------------

Synthesis, placement, repair and the timing ECOs use LVT and SLVT cells only. RVT is barred there,
because an RVT cell is about a quarter slower than its LVT twin at SS (BUFx2: 44.8 against 35.2 ps at
the middle of its table), and the logic keeps about 40 ps of headroom in revision A for the timing
ECOs of revisions B and C. An RVT cell leaks about a seventh of its LVT twin at SS (1,547 against
11,123 pW for BUFx2).

RVT is allowed in one place: the power recovery stage, which runs on each revision's routed database
after its timing ECO, at that revision's clock. A3, B3 and C3 are A2, B2 and C2 after this stage. The
stage changes combinational cells and repair buffers only. It swaps LVT and SLVT cells to RVT (SLVT
to LVT where RVT is too slow) and then gives cells a smaller drive of the same function, the
smallest sizes (xp) included, within the cell's own outline. A change stays only while every path
through the cell, in func and in shift, keeps 20 ps of setup slack at SS on the layout's own timer.
That is the stage's margin of 10 ps plus 10 ps for the difference between that timer and the
sign-off. Hold must stay non-negative at SS and FF in both modes, and the transitions at a downsized
cell's pins stay under 256 ps, 80% of the cells' 320 ps limit. Registers, clock buffers, clock gates
and port buffers keep their masters, port buffers by dont_touch as well, and a cell on no timed path
(such as a buffer of the held scan enable) keeps its master. No cell moves or goes. The nets of
downsized cells are routed again. Before that, each path short of 20 ps (or of 0 ps hold) gets its
changed cells back one at a time, the one that adds most delay along the path first, until it meets
the margin again; after extraction the threshold swaps on or beside any path short of 10 ps are
undone the same way. A level whose worst path starts under 20 ps (C2's key-and-sort partition) gets
threshold swaps alone, which keep every wire and the start's parasitics, so it works to the stage's
margin of 10 ps itself: on unchanged wires the layout's timer read no endpoint better than the
sign-off. The stage also times through the
resets' clear arcs, with the bounds of the exception check, so that the reset's assertion keeps its
margin.

The sign-off times RVT cells from the kit's RVT Liberty at each corner:
``asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_{SS,FF}_nldm_*.lib.gz`` and
``asap7sc7p5t_SEQ_RVT_{SS,FF}_nldm_220123.lib``. Its power check reads the SS files.

Sizes
-----

The requirements estimate 19,000 cells for a bank, 23,000 for the key-and-sort partition and 10,000
for the top's own logic, 52,000 unique and 109,000 placed. The first synthesis of every level, at the
SS corner with LVT cells and the clock of revision A, counted far fewer.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Main contents
   * - bank partition (each of four)
     - 19,000
     - 4,881
     - input FIFO 1,191, fill engine 601, drain 2,372, control and SRAM ports 942
   * - key-and-sort partition, ``SORT_W`` = 16
     - 23,000
     - 12,772
     - three record buffers, the tag network and its ranks, FIFOs and quantizer
   * - key-and-sort partition, ``SORT_W`` = 8
     - 23,000
     - 6,473
     -
   * - top's own logic
     - 10,000
     - 9,518
     - two merge levels 4,719, crossings 976, counters 803, sequencer 630, register port 523
   * - whole block, ``SORT_W`` = 16
     - 109,000 placed
     - 41,814
     -

``SORT_W`` is set to 16, the width that comes nearest the planned size. The planned size of the block
is therefore about 50,000 placed cells (27,200 unique), which placement, scan and the clock trees
raise by 10 to 20% over synthesis. The difference from the requirements' estimate comes from the
plan itself: each bank keeps its voxel words in the SRAMs and holds only one word in flip-flops, and
the sort network carries 16-bit tags instead of 45-bit entries. No unit of the plan is left out, and
nothing is added to reach a size. The partitions' outlines follow from these counts (see the
placement run record), so the die is smaller than the plan's 420 x 215 um.

The ``cells`` setting of each level in the sign-off limits (38,000 for a bank, 46,000 for the
key-and-sort partition and 20,000 for the top) is the ceiling of the sign-off's size check, set at
twice that level's estimate because synthesis settings alone can move a count by half. It is not a
planned size, and the synthesized counts above lie well under it. The planned sizes are the counts of
the first synthesis in the table.
