Mutation and coverage closure
=============================

The testbench was measured at every level with the sign-off's coverage and mutation checks::

    signoff run signoff/LEVEL.toml --only coverage,mutants -j 4 --out DIR

Each level was run on its default draw and with ``--seed 2``, and the top and the key-and-sort
partition also with ``--seed 1``. The bars are 90% of lines and of branches, 26 of 30 mutants drawn
over all modules and 14 of 20 drawn in control logic. Every level passed before and after, and the
work below answers the survivors. The bank partition was measured only once its RTL had settled,
with the bench that already held the ``backlog`` run.

Results
-------

Rows marked first come from the eleven runs of the first bench, and rows marked now from the twelve
runs of the bench before the reset release checks. Rows marked release come from the bench with
those checks (commit 955c1b5), run with ``-j 3`` and an own ``--out`` folder for each draw, for
example::

    signoff run signoff/kopje_vxp.toml --only coverage,mutants -j 3 --seed 1 --out build/mut_top_1

The times are those of the two checks, which run side by side.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Bench
     - Lines
     - Branches
     - All
     - Control
     - Survivors
     - Time (s)
   * - ``vxp_keysort``
     - default
     - first
     - 100%
     - 100%
     - 30 of 30
     - 18 of 20
     - 101, 109
     - 74, 133
   * - ``vxp_keysort``
     - default
     - now
     - 100%
     - 100%
     - 30 of 30
     - 19 of 20
     - 109
     - 85, 117
   * - ``vxp_keysort``
     - seed 2
     - now
     - 100%
     - 100%
     - 29 of 30
     - 20 of 20
     - 7
     - 79, 101
   * - ``vxp_keysort``
     - seed 1
     - now
     - 100%
     - 100%
     - 27 of 30
     - 20 of 20
     - 14, 18, 22
     - 98, 163
   * - ``kopje_vxp``
     - default
     - first
     - 99.85%
     - 99.6%
     - 28 of 30
     - 18 of 20
     - 1, 23, 100, 108
     - 94, 292
   * - ``kopje_vxp``
     - default
     - now
     - 99.85%
     - 99.6%
     - 30 of 30
     - 19 of 20
     - 100
     - 88, 198
   * - ``kopje_vxp``
     - seed 2
     - now
     - 99.85%
     - 99.6%
     - 28 of 30
     - 20 of 20
     - 12, 16
     - 88, 232
   * - ``kopje_vxp``
     - seed 1
     - now
     - 99.85%
     - 99.6%
     - 28 of 30
     - 19 of 20
     - 22, 24, 96
     - 104, 266
   * - ``vxp_bank``
     - default
     - now
     - 100%
     - 100%
     - 30 of 30
     - 15 of 20
     - 90, 91, 98, 103, 109
     - 87, 153
   * - ``vxp_bank``
     - seed 2
     - now
     - 100%
     - 100%
     - 29 of 30
     - 17 of 20
     - 8, 90, 94, 95
     - 87, 145
   * - ``vxp_bank``
     - seed 1
     - now
     - 100%
     - 100%
     - 29 of 30
     - 20 of 20
     - 6
     - 85, 111
   * - ``vxp_keysort``
     - seed 1, again
     - now
     - 100%
     - 100%
     - 27 of 30
     - 20 of 20
     - 14, 18, 22
     - 77, 136
   * - ``kopje_vxp``
     - seed 1, again
     - now
     - 99.85%
     - 99.6%
     - 29 of 30
     - 19 of 20
     - 24, 96
     - 93, 226
   * - ``kopje_vxp``
     - default
     - release
     - 99.85%
     - 99.6%
     - 30 of 30
     - 20 of 20
     - none
     - 100, 182
   * - ``kopje_vxp``
     - seed 2
     - release
     - 99.85%
     - 99.6%
     - 28 of 30
     - 20 of 20
     - 12, 16
     - 99, 231
   * - ``kopje_vxp``
     - seed 1
     - release
     - 99.85%
     - 99.6%
     - 29 of 30
     - 19 of 20
     - 24, 96
     - 93, 240

The one line that no run reaches is the empty default of the register decoder
(``rtl/vxp_regport.sv:135``), which every address already matches before it. All twelve runs take
about 3.2 s in Verilator, and ``make sim-all`` passes them in the project simulator with seeds 1 to 3.
With the reset release checks they take 3.5 s in the sign-off's bench check
(``--only design,bench``, which passes), and ``make sim-all`` still passes with seeds 1 to 3.

Survivors answered
------------------

The key-and-sort partition's configuration FIFO lost an entry that was overwritten while it waited
(default draw, keysort 101 and top 1, and top 103 of seed 2)::

    survivor 101 (control): rtl/vxp_ks_fifo.sv:49: 'write_ptr[PTR_W-1:0] == PTR_W'(i)' stuck at 1,
      in the logic of u_cfg_fifo.g_entry[2].u_cg.enable

No run held more than one tile's configuration in that FIFO, because its tiles were long. The new
``backlog`` run holds the sink from the start, so that one tile drains, the next waits for its swap
and the third fills the FIFO of bank 0. One-beat tiles with origins 0x1000 apart then queue behind
it until all eight FIFO entries wait, and a tile quantized with another tile's origin loses its
point. A FIFO that is full shows a write out of turn only at its read pointer, so the case is sent
twice, four tiles apart, and the FIFO fills once at read pointer 6 and once at 2.

The distributor sent an end-of-tile token without a credit from every bank (top 108). Tile 2 of the
``backlog`` case sends exactly 16 points to bank 0, so its token waits with credits 0, 16, 16 and 16
and a token sent anyway overflows the bank's FIFO.

The serializer that loads a batch only after an idle cycle (keysort 3 of seed 2) changes only the
throughput. The ``workload`` run now fails when ``FIGURE tile_cycles`` exceeds the 2,068 cycles of
the specification. The design gives 2,050 and the mutant 2,178.

A register side that drops a commit made while the core is still in reset (top 2 of seed 1) is
caught in ``backlog``. Its core reset is held until ``STATUS[8]`` is set, a commit is then made,
and that commit must be crossing at once and queued after the reset.

The core reset synchronizer whose first stage is never reset (top 23) was counted here as caught by
the third pulse of ``short_reset``. The closing run (signoff-3) draws it again in both revisions and
it survives, also with the bench as it stood before the one-edge register reset was added.

That synchronizer releases one ``clk`` edge early, so ``pt_tready`` rose at edge 262 after ``rst_n``
rose instead of 263, and the bench only asked for 256 cycles. The interface now states the earliest
rise as the 263rd edge, and the specification derives it from the synchronizer's two edges, three
partition reset registers, the 256-word clear and two registers that report its end. The bench fails
a rise before edge 263 after every rise of ``rst_n``. Every run prints the edge. On the design every
core reset of the twelve runs gives 263 (Verilator, seeds 1 to 3), except the last one of
``reset_edge``, which waits for the register side (below). Scratch copies of the RTL outside the
repository give the following:

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs that fail
     - First error
   * - ``stage1`` of ``u_core_rst_sync`` a plain register, loaded with 1 at every edge
     - all twelve, at power-up
     - ``pt_tready high from clk edge 262 after the core reset, want 263 or later``
   * - ``stage1`` of ``u_core_rst_sync`` holding its value while reset
     - ``backlog``, ``core_reset``, ``short_reset``, ``reset_edge``, at their second core reset
     - the same
   * - ``stage1`` of ``u_reg_rst_sync`` a plain register, loaded with 1 at every edge
     - ``reg_reset``
     - ``ID read acknowledged at reg_clk edge 3 after a one-edge register reset, want 4 or later``

The last copy shows that the one-edge register reset of ``reg_reset`` also catches the same fault in
the register domain. The default draw run again catches top 23::

    23,all,caught,test=merge,rtl/vxp_rst_sync.sv:13: u_core_rst_sync.stage1 is never reset

The core's reset notice that ended while the register side's acknowledge was still high (top 100)
let ``pt_tready`` rise about 60 ns early. No run saw it, because the clear ended later than the
notice sequence. The acknowledge is ``STATUS[4]``, and the interface now states that ``pt_tready`` is
low while it is set. The bench fails a ``STATUS`` read that returns bit 4 set when ``pt_tready`` was
seen high before the ``reg_clk`` edge that raised ``reg_ack``. The last step of ``reset_edge`` holds
``reg_rst_n`` 400 ns past the end of a core reset, with a ``STATUS`` read held across its end. The
design raises ``pt_tready`` at edge 514 and the read returns ``0x110``. A scratch copy with the
mutant raises it at edge 453 and fails only that run::

    ERROR STATUS 00000110 shows the core reset in progress, but pt_tready was high 15.0 ns earlier

The default draw run again catches it::

    100,control,caught,test=reset_edge,"rtl/vxp_cdc.sv:240: '~core_notice_acked' inverted in
      '~core_notice & ~core_notice_acked', in the logic of u_cdc.core_notice_busy"

The register reset synchronizer whose first stage is stuck at 1 (top 22 of seed 1) released the
register side one ``reg_clk`` edge early. The ``reg_reset`` run now holds ``reg_rst_n`` low across
exactly one ``reg_clk`` edge while tile 3 streams in, and reads ``ID`` from the first cycle after
it. The read must not be acknowledged before the fourth ``reg_clk`` edge after the release, and a
fresh snapshot and the next commit are checked after it. The mutant acknowledges at the third edge,
and the seed 1 draw run again catches it::

    22,all,caught,test=reg_reset,rtl/vxp_rst_sync.sv:13: u_reg_rst_sync.stage1 stuck at 1

Survivors left
--------------

The mutants below survive the top bench. Each changes only timing that the interface leaves open, or
logic whose effect another part of the design hides. The top's survivors were read again against the
pins and the partitions' ports, and none of them changes a value that the interface or the partition
interface defines. The partition benches now catch six of the bank rows (default 91, 98 and 103,
seed 2 94 and 95, seed 1 6) and key-and-sort seed 1 mutant 18, as the sections Bank partition bench
and Key-and-sort partition bench below show, but the top bench alone binds at a release.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Mutant
     - Why no run sees it
   * - ``vxp_keysort``, default
     - 109, ``batch_valid`` of ``vxp_batch`` not reset
     - The network is reset in the same cycle and takes the stale batch in the second reset cycle,
       so the valid bit falls before the reset ends. Every reset that the top gives a partition
       lasts two cycles or more. ``backlog`` resets the core with exactly this batch waiting.
   * - ``vxp_keysort``, seed 2
     - 7, the clock of one record entry's gate inverted
     - The entry is written half a cycle early with the same data, and read many cycles later.
   * - ``vxp_keysort``, seed 1
     - 14 and 22, a valid bit stuck in one compare of the network
     - The batch unit fills slots from 0, so the valid tags stand in the lowest lanes. A model of
       the network over 20,000 random batches of every count shows no batch that reaches the
       faulty compare with an invalid tag first.
   * - ``vxp_keysort``, seed 1
     - 18, bit 3 of the fill count stuck after an increment
     - Batches hold 8 points instead of 16, with the same order and the same throughput.
   * - ``vxp_bank``, default
     - 90, every fill access to buffer A a write
     - The read cycle writes the held word into the word that it reads, the read returns the old
       contents, and that word is written back before it is used.
   * - ``vxp_bank``, default
     - 91 and 103, ``seq_ready`` and the registered swap not reset
     - The top's sequencer stays in reset four cycles longer, so it neither reads ``seq_ready``
       nor sends a swap in that time.
   * - ``vxp_bank``, default
     - 98, the drain idle one cycle early
     - The swap that idle allows reaches the bank only after the registered round trip.
   * - ``vxp_bank``, default
     - 109, bit 2 of the clear address inverted
     - The clear still visits all 256 words, in another order.
   * - ``vxp_bank``, seed 2
     - 8, the overflow flag of a word set on every insert
     - The drop decision reads the count, and the drain never sends the flag.
   * - ``vxp_bank``, seed 2
     - 90, the drain's read and write-back to buffer A swapped
     - The read becomes a write of zero that returns the old contents, which is what the write-back
       does a cycle later.
   * - ``vxp_bank``, seed 2
     - 94, the drain idle one cycle early
     - As 98 of the default draw.
   * - ``vxp_bank``, seed 2
     - 95, the credit return set by reset
     - The top holds its own credit register in reset four cycles longer and drops the pulse.
   * - ``vxp_bank``, seed 1
     - 6, the clock gate of drain slot 1 always enabled
     - The slot register then reloads in every cycle, but its input changes only when the next beat
       forms, and the top takes every beat in the cycle after it is sent, as its credits require.
       The slot's output differs only in cycles in which nothing reads it.
   * - ``kopje_vxp``, seed 2
     - 12, the snapshot request toggled in every cycle outside the hold
     - The source registers still load only when the synchronized acknowledge equals the request,
       and the register side copies them whenever its synchronized request has changed, so every
       copy holds counters of one ``clk`` cycle and is fresher than the design's. In simulation
       every bit of a copy is taken at one edge. Only a source that changes while a real crossing
       samples it would give a torn copy, and no pin shows that in a zero-delay run.
   * - ``kopje_vxp``, seed 2
     - 16, bit 6 of bank 1's buffer B address inverted for the fill and the drain
     - The inverted bit is on the mux that serves the fill and the drain, so every access after the
       clear (the fill's read and write, the drain's read and its write of zero) uses it, and each
       word is read where it was written. The clear writes zero to all 256 words, in whatever order.
       The sign-off sets aside a bit inverted at every access, and this one misses only the clear.
   * - ``kopje_vxp``, seed 1
     - 24, the swap hold counter reset to 2
     - The counter runs down from 2 in the two cycles after the sequencer's reset ends, at about
       edge 9 after ``rst_n`` rises. A swap needs ``seq_ready`` from every bank, which follows the
       clear at edge 262 at the earliest, so ``seq_swap`` is the same in every cycle.
   * - ``kopje_vxp``, seed 1
     - 96, record entry 11 of buffer 0 written without a point
     - The extra load comes only while entry 11 of buffer 0 is the next free slot, after eleven
       points of the batch have been written there, so the old contents are no longer needed. The
       next kept point overwrites it. A batch that closes first leaves the entry invalid, and its
       record can then only reach ``dist_data`` with an end-of-tile token, whose record bits the
       partition interface does not define and the banks do not read.

RTL fault found
---------------

A core reset shorter than one ``clk`` cycle, between two edges, lets ``pt_tready`` rise two cycles
after ``rst_n`` rises, where the interface keeps it low for the whole clear. Run it with::

    make sim TEST=short_reset ARGS=+pulse_ns=0.4

which stops with::

    [23704000] ERROR pt_tready high 2 cycles after the core reset

The synchronizer then asserts its output for only two edges, and the input register's own reset,
which comes from the top's four-stage release, takes effect one edge after the synchronizer has
let ``pt_tready`` through. The ``vx_tvalid`` path is built in the same way. The run passes with the
default pulse of one ``clk`` period, and with any pulse that covers a ``clk`` edge.

Commit 0a61763 holds ``pt_tready`` and ``vx_tvalid`` low until the top's units are reset (review table,
V1), and ``short_reset`` now sends the 0.4 ns pulse itself. It fails on the top before that commit and
passes after it.

Not checked
-----------

The reset release checks were run in Verilator and in the project simulator on the RTL only. The
sign-off's gate-level check needs the layout's netlists and was not run on them. The scratch copies
were run with seed 1 alone, and the reasons given for the top's survivors left come from reading
the RTL, with no probe.

The project ran no gate-level simulation of its own; the sign-off's gate-level check ran the bench on
the final netlists of every level in run signoff-2 and passed. The bank partition has no figures
from the first bench. The first seed 1 row of the key-and-sort partition comes from the bench before
its last change to ``short_reset``, which then also sent a case of tiles ending in every batch count
from 2 to 15; that case caught nothing and was dropped. The seed 1 draws of both partitions were run
again on the final bench (commit 813d10c, rows marked "again" and the bank's seed 1 row), with the
same survivors in the key-and-sort partition.

Bank partition bench
--------------------

The bank's survivors above were argued invisible at the block's pins, which is all the top bench
sees. Read again against the partition's own ports, as the Kopje-VXP specification now states them
(Bank partition ports), six of them change an output of the partition in some cycle. The partition
bench ``vxp_bank_tb`` (Kopje-VXP testbench, Bank partition bench) compares every output with a
reference in every cycle, and the sign-off runs it as an extra bench of the bank partition. An extra
bench counts for the coverage and mutant checks but not at a release, so the sign-off also notes the
top bench's own figures, which are the ones that bind at a release.

Before the draws were run again, each survivor was written by hand into a copy of ``rtl/`` outside
the repository, and the eight runs were built on the copy with the Verilator command of the testbench
guide. The bench of commit 7c86a5e fails on every mutant that the ports can see and passes on the
real RTL and on the four that they cannot.

.. list-table::
   :header-rows: 1
   :widths: 14 38 12 36

   * - Mutant
     - Change in the copy
     - Runs failed
     - First error
   * - default 91
     - ``seq_ready`` assigned outside the reset branch
     - 2 of 8
     - ``reset`` seed 5, cycle 642: ``seq_ready 1, expected 0``
   * - default 103
     - ``swap <= seq_swap`` with no reset
     - 2 of 8
     - ``reset`` seed 5, cycle 269: ``dist_ready 1, expected 0``
   * - default 98
     - ``idle`` without ``!loaded``
     - 7 of 8
     - ``fill`` seed 1, cycle 1421: ``seq_ready 1, expected 0``
   * - seed 2 94
     - ``!loaded`` in ``idle`` replaced by 1
     - 7 of 8
     - as default 98
   * - seed 2 95
     - ``dist_ready`` reset to 1
     - 8 of 8
     - every run, cycle 3: ``dist_ready 1, expected 0``
   * - seed 1 6
     - enable of drain slot 1's clock gate always high
     - 8 of 8
     - ``fill`` seed 1, cycle 445: ``drain beat 23 slot 1 (drn_valid 0): mask 0 data 00000000000000,
       expected 1 1cddf96b439980``
   * - default 90, 109, seed 2 8, 90
     - as in the list below
     - 0 of 8
     -

The ``full`` run misses 98 and 94 because its fill closes long after the drain is idle. Only the
``reset`` runs reset the bank while ``seq_ready`` is high, which 91 needs, or raise ``seq_swap`` at
the last reset edge. Mutant 103 keeps that swap, so the fill opens during the clear and takes a
point that must wait for the clear to end.

The three draws were then run again, first on commit ab7160b with the top bench alone and then on
commit 7c86a5e with the partition bench added, each with::

    signoff run signoff/vxp_bank.toml --only coverage,mutants -j 3 [--seed N] --out DIR

.. list-table::
   :header-rows: 1

   * - Draw
     - Benches
     - Lines
     - Branches
     - All
     - Control
     - Survivors
     - Time (s)
   * - default
     - top
     - 100% (188)
     - 100% (64)
     - 30 of 30
     - 15 of 20
     - 90, 91, 98, 103, 109
     - 79, 154
   * - default
     - top and partition
     - 100% (188)
     - 100% (64)
     - 30 of 30
     - 18 of 20
     - 90, 109
     - 88, 143
   * - seed 2
     - top
     - 100% (188)
     - 100% (64)
     - 29 of 30
     - 17 of 20
     - 8, 90, 94, 95
     - 83, 140
   * - seed 2
     - top and partition
     - 100% (188)
     - 100% (64)
     - 29 of 30
     - 19 of 20
     - 8, 90
     - 81, 120
   * - seed 1
     - top
     - 100% (188)
     - 100% (64)
     - 29 of 30
     - 20 of 20
     - 6
     - 76, 119
   * - seed 1
     - top and partition
     - 100% (188)
     - 100% (64)
     - 30 of 30
     - 20 of 20
     - none
     - 45, 126

In each draw the sign-off notes the top bench's own share, which is unchanged (default 75% of the
control draw, seed 2 85% of the control draw and 96.7% of all, seed 1 96.7% of all). A first run of the three draws on commit 50f2b21, before the bench seeded its
stimulus process, left the same survivors. Each mutant answered is caught as follows in
``mutants/mutants.csv``::

    91,control,caught,"vxp_bank_tb.test=reset,seed=6","rtl/vxp_bank_ctl.sv:69: u_ctl.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_ctl.seq_ready"
    98,control,caught,"vxp_bank_tb.test=fill,seed=1","rtl/vxp_drain.sv:101: u_drain.loaded stuck at 0 in '!loaded', in the logic of u_drain.idle"
    103,control,caught,"vxp_bank_tb.test=reset,seed=6","rtl/vxp_bank_ctl.sv:61: rst_ctl stuck at 0 as the condition of 'swap <= 1'b0;', in the logic of u_ctl.swap"
    94,control,caught,"vxp_bank_tb.test=fill,seed=1","rtl/vxp_drain.sv:101: '!loaded' stuck at 1, in the logic of u_drain.idle"
    95,control,caught,"vxp_bank_tb.test=fill,seed=1","rtl/vxp_bank_fifo.sv:65: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_fifo.dist_ready"
    6,all,caught,"vxp_bank_tb.test=voxel,seed=8",rtl/vxp_clock_gate.sv:10: u_drain.g_beat[0].u_cg.enable stuck at 1 at pin ENA of u_drain.g_beat[1].u_cg.u_icg

The lines above are those of the default draw (91, 98, 103), of seed 2 (94, 95) and of seed 1 (6).
Seed 2's 95 is the input FIFO's credit return set by reset, so ``dist_ready`` is high through every
reset. Seed 1's 6 lets slot 1 of ``drn_data`` follow the next voxel in the queue between beats,
which the top never reads but the partition's contract holds still.

Four survivors still live, because no port of the partition sees them.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Draw
     - Mutant
     - Why no port sees it
   * - default
     - 90, every fill access to buffer A a write
     - The read of a new voxel also writes the held word into that voxel's word, and the read still
       returns the old contents. That word is then held in the fill engine and written back when it
       is evicted or the tile ends, before any read of it, and a reset clears it. The SRAM's
       contents in between reach no port.
   * - default
     - 109, bit 2 of the clear address inverted
     - The count with bit 2 inverted still passes through all 256 values and reaches 255 at the same
       step, so every word is cleared and ``seq_cleared`` rises at the same edge.
   * - seed 2
     - 8, the overflow flag of a word set on every insert
     - The drop decision reads the count, and the drain reads bits 118 to 0 alone, so the flag
       reaches no port (specification, Bank units).
   * - seed 2
     - 90, the drain's read and write-back to buffer A swapped
     - The read becomes a write of zero that returns the old contents, and the write-back becomes
       a read of the zero just written. The drain takes the word from the first access, as before.

The eight runs also pass in four-state in the project's simulator, run by hand on the same files,
and its ``reset`` run with seed 6 fails there on the copies with default 91 (``seq_ready x,
expected 0`` in cycle 3, because the register is never reset) and seed 1 6. Before commit 7c86a5e
only the initial block was seeded, so in that simulator, which gives every process its own
generator, ``+seed`` did not reach the stimulus and seeds 4 and 7 gave the same run.

Not run here: a whole sign-off, any gate-level simulation of the partition bench (the sign-off's help
counts an extra bench for the coverage and mutant checks only), and the draws of the key-and-sort
partition and the top, which this bench does not touch.

Key-and-sort partition bench
----------------------------

The partition bench ``vxp_keysort_tb`` (testbench guide, Key-and-sort partition bench) stands in the
partition's sign-off settings as an extra bench. The three draws of ``vxp_keysort`` were run again
with it at commit 8b63e16::

    signoff run signoff/vxp_keysort.toml --only coverage,mutants -j 3 --out build/mut_ks_tb_default
    signoff run signoff/vxp_keysort.toml --only coverage,mutants --seed 1 -j 3 --out build/mut_ks_tb_1
    signoff run signoff/vxp_keysort.toml --only coverage,mutants --seed 2 -j 3 --out build/mut_ks_tb_2

The extra bench counts for these two checks and not at a release. The sign-off also prints the
figures of the top bench alone, which are what binds at a release, and the table gives both. Every
draw passed both checks.

.. list-table::
   :header-rows: 1

   * - Draw
     - Lines
     - Branches
     - All
     - Control
     - Top bench alone (all, control)
     - Survivors
     - Time (s)
   * - default
     - 100%
     - 100%
     - 30 of 30
     - 19 of 20
     - 100%, 95%
     - 109
     - 99, 143
   * - seed 1
     - 100%
     - 100%
     - 28 of 30
     - 20 of 20
     - 90%, 100%
     - 14, 22
     - 88, 152
   * - seed 2
     - 100%
     - 100%
     - 29 of 30
     - 20 of 20
     - 96.7%, 100%
     - 7
     - 83, 106

Survivor answered
~~~~~~~~~~~~~~~~~

Seed 1 mutant 18 holds bit 3 of the batch unit's fill count at 1 after every increment, so a batch
fills slots 0 and 9 to 15 and closes at 8 points. The voxels do not change, because a voxel's slots
keep arrival order whatever the batches, so the top bench cannot see it. The batches change the
order on the distribution bus, which the partition bench compares line by line with ``dist.hex``.
The seed 1 draw on the commit before the bench (ab7160b, ``--out build/mut_ks_seed1``) left it a
survivor, and the draw above catches it::

    18,all,caught,"vxp_keysort_tb.test=partial,seed=3","rtl/vxp_batch.sv:72: bit 3 of 'fill_count + 1'b1'
      stuck at 1 in 'fill_count <= fill_count + 1'b1;', in the logic of u_batch.fill_count"

The same fault was also planted by hand in a copy of the RTL outside the repository, with line 72
of ``vxp_batch.sv`` changed to ``fill_count <= (fill_count + 1'b1) | INDEX_W'(8);``. All nine runs of
the bench fail on the copy and pass on the RTL. The ``workload`` run stops at its first bus beat
with::

    [41000] ERROR tile 0 bank 2 point 0: got valid 0001 data 16add8c3fc, want valid 0100 data 10207cc215

This answers the row for seed 1 mutant 18 under Survivors left.

Survivors left
~~~~~~~~~~~~~~

No port of the partition sees the other survivors, for the reasons below.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Why the partition bench does not see it
   * - default
     - 109, ``batch_valid`` of ``vxp_batch`` not reset
     - The network is reset in the same cycles and takes the stale batch at the second reset edge,
       which clears the valid bit. The partition's ``rst_n`` is low for two cycles or more
       (specification, Key-and-sort partition ports), and ``core_reset`` gives exactly two. A copy
       of the RTL with the mutant planted by hand passes ``core_reset`` with its own resets, and
       fails with one-cycle resets on a token with no tile sent. The RTL passes both.
   * - seed 2
     - 7, the clock of record entry 12 of buffer 0 inverted
     - The entry is written at the falling edge of the cycle of its write, with the data that the
       rising edge would take. The batch unit writes a buffer again no earlier than the cycle after
       the serializer's last read of it, because it waits for the network, which waits for the
       serializer, so the early write still comes after the read. A copy with the mutant planted
       passes all nine runs.
   * - seed 1
     - 14 and 22, a valid bit stuck in the compare of lanes 8 and 9 of the last stage and of lanes
       4 and 6 of stage 4
     - The mutant differs only when the higher lane holds an invalid tag. With the lower lane valid,
       it can order an invalid tag before a valid one. A walk of the valid bits through the network
       for every batch count from 0 to 16, with valid tags from slot 0 as the batch unit fills them,
       shows that neither compare ever sees an invalid higher lane beside a valid lower one. With
       both lanes invalid only the order of the invalid tags changes, which shows only in bits
       [37:0] of the token, which carry no meaning.

The walk, the planted copies and the fault probes below were run from scratch scripts under
``/tmp``, which are not part of the repository.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check of the bench was seen to fail once on a copy of the RTL outside the repository with one
fault planted, and the bench passes every run on the RTL itself.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First error
   * - ``cnt_drop`` never pulses
     - ``range``
     - ``tile 0 ended with 0 drops counted, want 6``
   * - every bank credit taken as available
     - ``credits``
     - ``bank 3 sent a beat with 16 credits spent``
   * - the token sent on bank 1's credit alone
     - ``backlog``
     - ``bank 0 sent a beat with 16 credits spent``
   * - the serializer loads a batch only when idle
     - ``workload``
     - ``bus took 17442 cycles, limit 16456``
   * - no ``in_ready`` for the last point of a tile
     - ``merge``
     - ``4 point credits at the end with 4 points owed, want 8 and none``
   * - ``dist_valid`` set by reset
     - ``core_reset``
     - ``outputs active in reset: dist_valid 1111 in_ready 0 cnt_drop 0``
   * - the token without bit 38
     - ``partial``
     - ``tile 0: got valid 1111 data 0000000000, want the end-of-tile token to every bank``
   * - bank credits never returned
     - ``partial``
     - ``watchdog: no transfer on any port for 20000 cycles``

The bench waits 8 to 40 cycles after a reset. A scratch copy of the bench that has the first point
sampled at the third edge with ``rst_n`` high passed ``core_reset`` and ``partial`` with seeds 1 to
5, and one that has it sampled at the second edge failed both with every seed, as the reset rule of
the specification says. With the stale window cut from three edges to two, ``core_reset`` failed
with every seed on a beat with no tile sent, while ``partial``, with its single reset at power-up,
passed.

An ``in_ready`` pulse for every cycle with a point waiting, which returns credits early, passed
``merge`` and stopped ``backlog`` and ``stalls`` on the receive FIFO's own assertion, not on a bench
check. The bench cannot tell an early credit from a late one while other points are outstanding,
which is a weakness of the bench.

Not run: the top and bank draws, which this bench does not touch, and the sign-off's gate-level
check. The project's simulator passes all nine runs of the partition bench in four-state (commit
37219c9).

The bench of A4, B4 and C4
--------------------------

The rev-4 bench (``eco/overflow``) on the RTL with the overflow mark was measured by the whole
sign-off runs signoff-17 and signoff-18 (A4, default draw; B4 and C4 draw the same mutants and give
the same verdicts).

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Lines
     - Branches
     - All
     - Control
     - Survivors
   * - ``vxp_bank``
     - default
     - 100%
     - 100%
     - 30 of 30 (1 more proved equivalent)
     - 18 of 20
     - 90, 109
   * - ``kopje_vxp``
     - default
     - 99.86%
     - 99.6%
     - 30 of 30
     - 20 of 20
     - none

The bank's survivors 90 (``u_ctl.fill_write`` stuck at 1 in the enable of ``a_write``) and 109
(``u_ctl.clear_address[2]`` inverted) are in logic the change does not touch, and they survive the
frozen bench as well (row ``vxp_bank``, default, now). The one mutant of the draw in the new logic,
``u_drain.g_queue[1].stored_overflow`` stuck at 1, is caught. The top's uncovered line is the empty
default of the register decoder, as before.
