Overflow mark testbench
=======================

Revisions A4, B4 and C4 set ``vx_tdata[245]``, bit 53 of output slot 3, on the beat of every voxel
that dropped a point in its tile because it was full. The bank partition gives the same mark on
its new port ``drn_overflow``. The rev-4 testbench is the frozen top testbench and bank partition
testbench with ``tb.patch`` applied. It reads the cases in ``cases/``, which the reference model
with ``model.patch`` writes, and it keeps the twelve runs of the design description under their
names (``+test=workload`` to ``+test=static +period_ns=1.37``) and the eight runs of the bank
partition's extra bench.

Layout
------

``make overflow-source`` copies the RTL, the benches and the model into ``build/overflow/source``
and applies the assertion patches of ``eco/rtl``, ``rtl.patch``, ``model.patch`` and ``tb.patch``.
The patched top bench reads its cases from ``eco/overflow/cases/``, so you run it from the
repository root, as the sign-off does. The runs below were made before that path was set, on a copy
of the same patches whose bench read ``tests/cases/`` with the generated cases copied there. The one
line that names the folder is the only difference, and the ``merge`` run was repeated from the root
on ``build/overflow/source`` with the same result (139 marked beats, ``BENCH PASS``), and failed
on the RTL without the mark at the first marked beat (tile 0 beat 103).

What the bench checks
---------------------

The top bench takes the expected mark from bit 212 of each line of ``voxels.hex`` and puts it at
bit 245 of the expected beat. Every other bit of [63:53] in every slot must be zero. Every beat
taken is compared in full, so a mark on the wrong beat, the wrong bit or a stuck mark fails. A
wrong mark is reported on its own line (``overflow mark 1 with user 0000, want 0``) before the rest
of the beat is compared. A beat that waits for ``vx_tready`` must stay unchanged, mark included,
as before.

The merge and stalls runs also hold the sink on the marked beats. When the next beat to be taken is
marked, the bench drops ``vx_tready`` for 20 to 120 cycles, once for each marked beat, so that the
beats behind it queue up in the drains, in both merge levels and in the output registers. The
log line after the counters gives the marked beats, the holds and the cycles in which a marked beat
waited on the pins.

The bank bench keeps an overflow flag with every word of both buffers in its reference. A point to
a full voxel sets it, the drain read passes it on with the beat and clears it, and every reset
clears it. ``drn_overflow`` is compared with the reference in every cycle in which ``drn_valid``
must be high. In other cycles it is not compared, because the change defines it only with a beat.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Run
     - Case
     - What the run now covers for the mark
   * - ``workload``
     - workload
     - 56 marked beats with the sink held high. ``FIGURE tile_cycles`` keeps its meaning and reads
       2,050, as before.
   * - ``merge``
     - merge
     - Tiles 4 to 7 below, and a hold on each of the 139 marked beats (9,648 cycles with a marked
       beat waiting).
   * - ``range``, ``partial``, ``static``, ``static +period_ns=1.37``
     - as before
     - The marks of the frozen inputs (4, 9 and 21).
   * - ``stalls``
     - random
     - Long gaps and stalls, the held swap, and a hold on each of the 357 marked beats
       (24,308 cycles with a marked beat waiting), most of them in the dense tiles 6 to 9.
   * - ``backlog``
     - backlog
     - 10 marked beats behind the held swap and the core reset.
   * - ``core_reset``
     - random
     - A third core reset in the middle of tile 7, after 130 of its beats, while tile 6 is at beat
       120 or later of its drain. Marked words stand in both buffers. Tiles 8 and 9 follow and
       revisit every marked voxel with four points or fewer.
   * - ``reg_reset``, ``short_reset``, ``reset_edge``
     - random
     - The dense tiles after their resets (357, 357 and 341 marked beats).

The random case gained four tiles at its end, so every run that uses it also sends them. The runs
keep their directed steps on tiles 0 to 5 as before.

Review cases
------------

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Review case
     - Tiles
     - Runs
   * - Mark at voxel 0, voxel 2047 and the first and last address of each bank (keys 0 to 3 and
       2044 to 2047)
     - merge tile 4. Its first point is to key 0 and its last, the fifth to key 2047, is the
       tile's last beat.
     - ``merge``, with beats 0 and 2047 held
   * - ``vx_tready`` held low while marked beats are queued
     - merge tiles 0 to 7, random tiles 0 to 9
     - ``merge``, ``stalls``
   * - Across a buffer swap
     - merge tiles 4 to 7 (tiles 6 and 7 refill the buffers of tiles 4 and 5 with four points or
       fewer on the marked voxels), random tiles 6 to 9
     - ``merge``, ``stalls`` (also across the held swap)
   * - Core reset in mid-tile and the first tile after it
     - random tiles 6 to 9
     - ``core_reset``
   * - Voxel hit by 5, 6 and 9 points, and by exactly 4
     - merge tile 5 (keys 101 to 113 and 5 to 17), merge tile 4 (5, 6, 9 and 5 to keys 0 to 3)
     - ``merge``
   * - Same-voxel merge path of the fill engine
     - merge tile 4 keys 0 to 3 and tile 5 keys 5 to 17, in runs; random tile 7 (255 drops on the
       held word)
     - ``merge``, ``stalls``, ``core_reset``
   * - Voxel evicted and read back
     - merge tile 4 keys 2044 to 2047 and tile 5 keys 101 to 113, one point a batch behind a
       smaller key of the same bank; random tile 6 (241 drops on a word read back)
     - ``merge``, ``stalls``, ``core_reset``

The drop paths were counted from the model's distribution bus at ``SORT_W`` = 16. In merge tile 5
every drop at keys 101 to 113 is on a word read back (1, 2 and 5 at 5, 6 and 9 points) and every
drop at keys 5 to 17 on the held word.

Resets and the first access
---------------------------

Every reset now prints whether a point is offered in the first ``clk`` cycle after ``rst_n`` rises
(``pt_tvalid 1 in the first clk cycle``) and whether a request is raised in the first ``reg_clk``
cycle after ``reg_rst_n`` rises (``reg_req 1 in the first reg_clk cycle``). The bench checks what
the specification gives for that access: ``pt_tready`` stays low through the 262nd ``clk`` edge, a
``STATUS`` read with bit 4 set finds that ``pt_tready`` was never high, ``ID`` reads 0x56585001,
and the register file keeps its values across a core reset and returns to its reset values after a
register reset.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reset
     - Point in the first ``clk`` cycle
     - Request in the first ``reg_clk`` cycle
   * - power-up, every run
     - no
     - yes (``ID``)
   * - ``core_reset``, first and third core reset
     - yes
     - yes (``ID``, then the configuration registers)
   * - ``core_reset``, second core reset
     - no, the static resend must first show queue level 1
     - yes (``ID``, then the configuration registers)
   * - ``reset_edge``, the three core resets after power-up
     - yes. After the last one the point waits for the register side and ``pt_tready`` rose at
       edge 513 (514 in the frozen runs, another phase of the two clocks).
     - yes
   * - ``reg_reset``, all four register resets
     - not applicable
     - yes. After the reset that meets a commit, the configuration registers, ``COMMIT`` and
       ``STATUS`` are read at once.
   * - ``reset_edge``, the three register resets
     - not applicable
     - yes
   * - ``short_reset``, the four core resets
     - no, each must leave exactly one queue entry for the next commit
     - yes (``STATUS``)
   * - ``backlog``, the core reset
     - no, the commit made during the reset must first show queue level 1
     - yes (``STATUS``)

Fail on bad input
-----------------

Each mutant is one of the patches in ``mutants/``, applied to a copy of ``build/overflow``. The
unpatched RTL is the copy built without ``eco/overflow/rtl.patch``, where bit 245 is always zero
and the bank has no ``drn_overflow``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Input
     - Fault
     - Top runs failed
     - Bank runs failed
   * - unpatched RTL
     - no mark
     - 12 of 12
     - 8 of 8 (no port, the build fails)
   * - ``mark_stuck``
     - ``vx_tdata[245]`` tied high
     - 12 of 12
     - 0 of 8 (top only)
   * - ``wrong_entry``
     - the drain sends the flag of the queue entry at its write pointer
     - 12 of 12
     - 8 of 8
   * - ``flag_kept``
     - the drain writes the flag back with the zero word, so it stays in the buffer
     - 10 of 12 (not ``range``, ``core_reset``)
     - 7 of 8 (not ``full``)
   * - ``skid_ignored``
     - level two loads its main flag from the buffers, never from the skid register
     - 10 of 12 (not ``workload``, ``reset_edge``)
     - 0 of 8 (top only)
   * - ``wrong_bank``
     - merge level one sends the flag of the other bank's entry
     - 12 of 12
     - 0 of 8 (top only)
   * - ``register_clear``
     - a core reset clears the configuration registers
     - 3 of 12 (``backlog``, ``core_reset``, ``short_reset``)
     - 0 of 8 (top only)

For the unpatched RTL and the first five mutants, every failing top run was stopped by the mark
check, except ``wrong_entry`` in ``backlog`` and ``wrong_bank`` in ``range``, ``short_reset`` and
``static +period_ns=1.37``, which first showed an unknown mark on a valid beat, also a failure of
the bench. The bank runs that failed were stopped by the ``drn_overflow`` check.

``register_clear`` is the bad input of the register check after each core reset of ``core_reset``,
which failed at the first reset (``register 01 reads 00000000, want 0000f08a``). The frozen bench
failed only later, on the wrong data of tile 2.

The misses are expected. ``full`` marks every beat, and ``workload`` and ``reset_edge`` hold the
sink high, so the skid register never fills. In ``range`` every mark is in the last tile. In
``core_reset`` the only tile that refills a marked buffer before a reset is tile 6, whose drain the
third reset cuts soon after beat 120, before the keys that tile 4 marked (268 and above).

To run one input, for example ``flag_kept``::

    rm -rf build/mutant/flag_kept
    mkdir -p build/mutant/flag_kept
    cp -r build/overflow/rtl build/overflow/tb build/overflow/tests build/mutant/flag_kept/
    patch -d build/mutant/flag_kept -p1 < eco/overflow/mutants/flag_kept.patch
    make -C build/mutant/flag_kept -f $PWD/tools/sim.mk sim-all SIM_DESIGN=$PWD/designs/kopje_vxp.json

The bank runs of a mutant use the same files and plusargs with ``vxp_bank_tb`` as the top in the
command line of ``tools/sim.mk``, which has no target for this bench.

Results on the patched RTL
--------------------------

The twelve top runs, from the repository root::

    make -C build/overflow -f $PWD/tools/sim.mk sim-all SIM_DESIGN=$PWD/designs/kopje_vxp.json

The bank runs are those of the bank partition's extra bench, with seeds 1 to 8. Verilator built
the top bench in 645 s at ``-j 4`` and the bank bench in 5 s, with the commands of the testbench
README and ``-Mdir`` in ``build/``. Its only warnings are those of the frozen bench, on lines that
the patch leaves as they are. Times are wall-clock seconds on this machine, taken to 0.1 s around
the command line of ``tools/sim.mk`` for the project's simulator, and the cycle counts are those of
the project's simulator. Verilator's random generator differs, so its runs take slightly
other counts (138,426 cycles in ``stalls``), and ``workload`` printed ``FIGURE tile_cycles 2050``
in both.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Run
     - Result
     - Cycles
     - Frozen cycles
     - Simulator (s)
     - Verilator (s)
   * - ``workload``
     - pass
     - 21,773
     - 21,773
     - 0.7
     - 0.33
   * - ``merge``
     - pass
     - 35,079
     - 14,507
     - 0.5
     - 0.45
   * - ``range``
     - pass
     - 19,732
     - 19,732
     - 0.4
     - 0.27
   * - ``partial``
     - pass
     - 33,283
     - 33,283
     - 0.3
     - 0.43
   * - ``stalls``
     - pass
     - 145,099
     - 53,589
     - 0.5
     - 1.65
   * - ``backlog``
     - pass
     - 115,936
     - 115,936
     - 0.4
     - 1.34
   * - ``static``
     - pass
     - 20,487
     - 20,487
     - 0.3
     - 0.27
   * - ``core_reset``
     - pass
     - 36,079
     - 21,752
     - 0.4
     - 0.45
   * - ``reg_reset``
     - pass
     - 34,854
     - 23,018
     - 0.2
     - 0.50
   * - ``short_reset``
     - pass
     - 47,793
     - 36,793
     - 0.4
     - 0.64
   * - ``reset_edge``
     - pass
     - 34,283
     - 26,099
     - 0.4
     - 0.47
   * - ``static +period_ns=1.37``
     - pass
     - 19,502
     - 19,502
     - 0.2
     - 0.25
   * - all twelve
     - 12 passed
     - 563,900
     - 406,471
     - 4.7
     - 7.05

All eight bank runs passed, in 0.1 s each in the project's simulator and 0.03 to 0.05 s each in
Verilator. In the order of the extra bench (``fill`` with seed 1 to ``voxel`` with seed 8) they
drained 50, 61, 1,536, 90, 3, 17, 114 and 37 marked beats. The frozen key-and-sort bench passed
its nine runs on the new cases in the project's simulator.

Not run or not checked
----------------------

- The mark was not simulated on any netlist or layout of A4, B4 or C4, and the sign-off command
  was not run.
- The top runs of the mutants ran in the project's four-state simulator only. Two of them first
  failed on an unknown mark in some runs. The bank runs of ``wrong_entry``, which failed on an
  unknown mark there, also failed all eight in Verilator, on a wrong mark.
- No mutant was found that breaks the mark across a core reset alone. The clear writes whole words
  and every flag register loads with its beat, so the reset case of ``core_reset`` was not seen to
  fail on a mark fault of its own.
- ``drn_overflow`` is not compared in cycles without a beat.
- The register reads after the reset that meets a commit in ``reg_reset`` reuse the check made
  after the other register resets, which fails first on any fault they share. That placement was
  not seen to fail on its own.
- Four kinds of core reset still have no point in their first ``clk`` cycle (table above), because
  a waiting point would take the queue entry that the run checks.
- The drop paths of the directed tiles hold at ``SORT_W`` = 16. At 8 the expected beats are the
  same, as the generator checks, but the paths differ.
- The testbench README, the model README and the case README of the frozen tree still describe
  the frozen bench and cases. The rev-4 case format is given in ``cases/README.rst``.
- The bench was not run with other seeds.
