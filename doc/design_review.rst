Kopje-VXP design review
=======================

The plan was reviewed against the requirements by working concrete cases through it. Each fault
below was shown with a failing case and is fixed in the specification. The last column names the
testbench run (``+test=NAME``) or the layout run that covers it; the runs are those of the runs
table. Every run named here passes. A row whose last column says none is a known weakness.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SRAMs start with any contents. A first point to a voxel that reads count 7 with the
       overflow flag set is dropped, and a core reset in mid-tile leaves old words that reappear two
       tiles later. Scan shift writes the SRAMs, and a gated clock keeps a synchronous reset away.
     - serious
     - Every core reset clears all four SRAMs of each bank in parallel (256 cycles) and holds
       ``pt_tready`` low until then. The SRAM wrapper holds chip enable low in shift. The reset is
       ORed into every clock gate's enable.
     - ``core_reset``, and gate-level runs from random and all-ones starts (sign-off gate
       simulation)
   * - R2
     - The last point of a tile in a bank goes to address 511 and stays in the held word. The drain
       reads a zero word, and the held word is merged into the next tile.
     - serious
     - The end-of-tile token writes the held word back and clears its valid bit before the bank
       reports fill done.
     - ``merge`` (keys 2044 to 2047 last in one tile and first in the next)
   * - R3
     - With registered handshakes a ready arrives three cycles late, so points are lost into a full
       FIFO, and the drain's round trip limits a tile to 3,072 cycles.
     - serious
     - Credits on every partition link, equal to the receiver's buffer depth, and a four-beat drain
       queue.
     - ``workload`` (``FIGURE tile_cycles``), ``stalls`` (a swap held while the next tile streams in)
   * - R4
     - A commit made while the first beat of the previous tile is still held applies to the wrong
       tile, and two commits during a long stall collapse into one.
     - serious
     - A four-entry configuration queue in the core. Each tile takes the next entry at its first
       beat, and the entry travels with the tile.
     - ``stalls`` (commits under back-pressure with different origins, a commit to a full queue)
   * - R5
     - A reset of one domain alone leaves the handshake toggles misaligned, so the other side acts on
       a stale request or ignores a new one, with outcomes that depend on how many commits came before.
     - serious
     - Reset notices in both directions, with both handshakes held idle and realigned until each
       notice is acknowledged. The interface document states the outcome of each reset alone.
     - ``core_reset``, ``reg_reset`` (odd and even commit counts, access in the first cycle after
       each reset)
   * - R6
     - Registering ``scan_en`` at the partition ports puts those registers on the chains, so the
       partitions stop shifting.
     - serious
     - The clock, ``scan_en``, ``scan_in`` and ``scan_out`` are exempt from the register rule, and
       ``scan_en`` reaches the partitions through a buffer tree.
     - Scan shift simulation through every chain of the final netlists (``make flush-final``, 16
       chains pass), and the sign-off's structure and crossings checks at the top (run signoff-2)
   * - R7
     - A reset that falls just before a clock edge lets one beat in and one beat out, because ready
       and valid come from registers that clear only at that edge.
     - moderate
     - The synchronizer output, which asserts at once, is ANDed into ``pt_tready``, ``vx_tvalid`` and
       ``reg_ack``.
     - ``reset_edge``
   * - R8
     - A full-width sort network carries 45-bit entries, and its widest exchange crosses the sort
       column with 720 wires against at most 569 usable tracks.
     - serious
     - The network sorts 16-bit tags only. Records wait in a record buffer and are read by index, so
       the widest exchange has 256 wires.
     - Global route of the key-and-sort partition with no overflow, and its sign-off routing check
       (runs route-3 and signoff-2)
   * - R9
     - The SRAM's Liberty charges each clock edge whatever the chip enable, about 2.9 mW per SRAM,
       above the 2.5 mW that the drop split assumed.
     - moderate
     - The SRAM wrapper gates each macro's clock with its chip enable. The drop is analysed at SS with
       2.5 mW added to each SRAM.
     - Sign-off power and drop analysis at both partition levels and at the top (run signoff-2:
       0.31%, 0.25% and 1.37% at most)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After one commit both toggles are 1. A 10 ns core reset between two ``reg_clk`` edges is never
       sampled on the register side, so the core sees the old request again and queues the old
       configuration, and every later commit lands one tile late.
     - serious
     - The core remembers its reset in a notice register and holds it until the register side has
       acknowledged it, so a reset of any length is seen. Both sides realign while the notice runs,
       and ``pt_tready`` stays low until it ends.
     - ``short_reset`` (10 ns and 30 ns core resets after one commit)
   * - S2
     - A short tile waits behind a stalled swap with its last points in the key-and-sort receive
       FIFO. The next tile's first point reaches the top, which changes the configuration, and the old
       points are quantized with the new origin and dropped.
     - serious
     - The configuration travels with the first point of its tile into a configuration FIFO beside
       the receive FIFO, and is taken when that point enters the quantizer.
     - ``stalls`` (tiles with different origins queued behind a held swap), ``backlog`` (eight
       one-beat tiles with their configurations queued in the partition)
   * - S3
     - The top's drop analysis has no stated power for the partitions that its straps feed, so every
       level can pass 1.5% while the sum exceeds 3%.
     - serious
     - At the top each partition counts with the power of its own sign-off run, SRAMs included,
       which is the sign-off's rule for a hardened block. In run signoff-2 the top's total of
       63.27 mW is four banks at 14.13 mW, the key-and-sort partition at 3.04 mW and the top's own
       3.69 mW, and the drops of the levels sum to 1.68% at most on one rail.
     - Top-level sign-off power and drop analysis (run signoff-2)
   * - S4
     - After a core reset in mid-tile, the rest of the interrupted tile is taken as a new tile with the
       next tile's configuration, and every later tile is off by one.
     - moderate
     - The interface document states that the first beat accepted after a core reset starts a tile,
       and that the source drops the rest of an interrupted tile first.
     - ``core_reset``
   * - S5
     - The mode bit has no crossing, so a register reset alone can stop a static stream or make a
       per-tile stream ignore its queue.
     - serious
     - The mode travels in each commit's payload and is stored with that entry, so a register reset
       alone changes nothing in the core.
     - ``static``, ``reg_reset``
   * - S6
     - Whether coordinates and origins are signed is open, so a tile that spans zero loses the points
       on one side when the source and the block disagree.
     - moderate
     - Coordinates and origins are two's complement, as the interface document states.
     - ``range`` (points on both sides of 0x0000 and 0x8000)

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A core reset of 0.4 ns that covers no ``clk`` edge releases the reset synchronizer two edges
       later, while the input register's own reset arrives a few cycles after that, so
       ``pt_tready`` rises two cycles after ``rst_n`` and before the SRAMs are clear.
     - serious
     - The top's release register, which clears at the first edge that sees the reset and counts
       four cycles after it ends, is ANDed into ``pt_tready`` and ``vx_tvalid`` beside the
       synchronizer output.
     - ``short_reset`` (its 0.4 ns pulse)
   * - V2
     - ``vx_tlast`` comes from an output register with no reset, so it is unknown after reset until
       the first beat.
     - minor
     - ``vx_tlast`` is qualified with ``vx_tvalid``.
     - The four-state reset check (``make check-reset``)

Found in the closure of revision A
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's reset bounds (``set_max_delay`` and the dropped hold check from ``rst_n`` and
       ``reg_rst_n``) were said to reach only the synchronizers' clear pins. Timed through the
       synchronizers' clear arcs, they also cover the assertion into 145 register pins behind the
       synchronizers and into 35 outputs (``pt_tready``, ``vx_tvalid``, ``reg_ack`` and
       ``reg_rdata``), 186 endpoints in all.
     - minor
     - Each exception's comment now states what it covers. The assertion is asynchronous by design.
       In A5, B5 and C5 it reaches the outputs that reset forces low and the first reset register
       of each unit (the core's release register, the partitions' reset registers and the register
       side's reset register, R2 below), each the only register of its units that samples it, so
       the exceptions stay as they are. The release, launched by the synchronizers' clocks, keeps
       its setup and hold checks in both modes at SS and FF. With the clear arcs timed, the bound
       is not met at the 33 register port outputs, because their 10 ns output budget counts against
       the 980.4 ps bound. This stays a listed weakness (see the sign-off record).
     - ``make check-exceptions`` (counts by exception, release paths timed)
   * - C2
     - A register reset that covers exactly one ``reg_clk`` edge was never applied, so a register
       reset synchronizer whose first stage is stuck at 1 releases one edge early unseen (top
       mutant 22 of seed 1).
     - minor
     - The ``reg_rst_n`` pulse over one edge in mid-traffic, with an ``ID`` read from the next cycle
       and a snapshot and a commit after it.
     - ``reg_reset``, and the seed 1 mutant draw of the top (mutant 22 caught)
   * - C3
     - The voxel word's overflow flag (bit 119) is written but never read or sent, so a flag set on
       every insert changes nothing that can be seen (bank mutant 8 of seed 2 survives).
     - minor
     - None in the RTL, which is frozen. The specification and the interface state that the
       per-bank overflow counts are the only place where an overflow can be seen. Known weakness.
     - None. The mutant stays a listed survivor.


Review of the overflow mark
---------------------------

The overflow mark of revisions A4, B4 and C4 was reviewed before the ECO, from the specification,
the interface, the change's description and its RTL patch alone, by working the cases below through
the patched RTL by hand: the mark at voxel 0 and 2047 and at the first and last address of each
bank, ``vx_tready`` held low, a buffer swap, a core reset in mid-tile and the tile after it, a voxel
hit by 4, 5, 6 and 9 points, the fill engine's same-voxel path and a voxel read back. The flag
stayed with its beat in every case that these files decide. The last column names the runs of the
rev-4 testbench (``eco/overflow``) or the checks that cover each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The interface gave bits [63:53] of every slot as zero and said that the beat carries no
       overflow mark, so a testbench written from it fails on every marked beat.
     - serious
     - The interface gives bit 53 of slot 3 as the mark of A4, B4 and C4, set only with the mask
       1111, and keeps the rest of [63:53] zero.
     - Every run of the rev-4 top testbench, which compares all 256 bits of every beat with the
       model (``merge``: 139 marked beats)
   * - V2
     - The specification still said that the flag reaches no port and gave the drain beat, the
       bank's link and its reset table without ``drn_overflow``, so the bank testbench had no rule
       for the new port.
     - minor
     - The specification describes the mark, the new registers and ``drn_overflow`` beside
       ``drn_data`` and ``drn_mask``, in the link table, the drain beat and the reset table.
     - The rev-4 bank testbench, which compares ``drn_overflow`` on every beat (8 runs)
   * - V3
     - ``vx_tdata[245]`` comes from a register without reset, so it is unknown from power-up until
       the first beat and holds the last mark between beats, where the bit was tied low before.
     - note
     - None in the RTL: the bit is part of ``vx_tdata``, whose other bits behave the same. The
       interface and the integration notes state that it has a value only while ``vx_tvalid`` is
       high.
     - The top testbench judges the mark on beats taken alone. The sign-off's gate simulation
       starts from random states.
   * - V4
     - The mark is right only if the fill engine leaves bit 119 set in the last word it writes for
       a voxel, on the held-word path, the read-back path and the write-back at the end of tile.
       The fill engine was not among the reviewed files.
     - note
     - None needed: ``vxp_rmw`` holds and writes the whole word up to bit 119 and sets the bit on
       every drop, on both paths.
     - ``merge`` tiles 4 and 5 (drops on the held word and on words read back, and a drop to key
       2047 as the tile's last point), ``stalls`` and ``core_reset`` on the dense random tiles
   * - V5
     - The change adds a bank pin, new registers in the chains and new logic after revision A's
       pins were frozen, and its description did not say how A4, B4 and C4 are built or proved.
     - note
     - A functional ECO on the routed A3, B3 and C3 (``runs/eco_overflow.rst``), with the bank's
       new pin on its drain edge, equivalence against the resynthesized RTL, new chain lists and
       revision 4's pin lists.
     - The sign-off's equiv, rtl and frozen checks, the scan flush of the final netlists at the
       new chain lengths, ``make check-pins``
   * - V6
     - A send in the cycle before the drain's reset takes effect loads the slot registers while
       the reset clears ``drn_valid``, so ``drn_data``, ``drn_mask`` and now ``drn_overflow`` can
       show a voxel that never left. This was already so before the change.
     - note
     - The reset table of the bank's ports says so. The top ignores the bank's outputs while
       ``drn_valid`` is low.
     - None. The bank testbench does not compare ``drn_overflow`` outside a beat.


Found after release 1.5
-----------------------

The last column names the runs of the rev-5 testbench (``eco/commit_reset``) or the checks that
cover each finding. Revisions A5, B5 and C5 carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write of 1 to ``COMMIT`` that completes at the ``reg_clk`` edge at which the register side
       first sees a core reset takes the place of the static commit that the reset sends again.
       The new per-tile configuration enters the queue, the static one is never resent, and the
       second tile after the reset waits for another commit.
     - major
     - The write also waits while the register side sees the core reset, as it waits while a
       commit is crossing, so it follows the static resend.
     - ``commit_at_notice`` (fails on the RTL of A4, B4 and C4)
   * - R2
     - The register side's registers took the asynchronous assertion of ``reg_rst_n`` straight from
       its synchronizer, each through its own path. When a ``reg_clk`` edge fell between its
       arrival at the commit request toggle and at the register notice, the toggle cleared one edge
       before the notice rose, and the core pushed the last commit into its queue a second time.
     - major
     - The register side takes its reset from one register, ``reg_rst_q``, at one edge.
       ``reg_ack`` and ``reg_rdata`` are gated by the synchronizer's output and that register, so
       they still fall at once.
     - ``reg_reset_skew`` (fails on the RTL of A4, B4 and C4); the sign-off's crossings and rtl
       checks on the final netlists
   * - R3
     - B4 and C4 were B2 and C2 with their power recovered, about two thirds of each level's cells
       resized, and no configuration measured them against revision A's layout with the 4% limit
       on changed instances of a timing ECO.
     - major
     - B5 and C5 start from B2 and C2 without the power recovery, take C2's key-and-sort partition,
       and carry the changed-cell goal against A2 at every level.
     - The sign-off's frozen check and changed-cell goal in each level's run of B5 and C5
