Revision C: timing ECO to 1.125 GHz
===================================

Revision C runs the core clock at 0.8888 ns on revision A's routed databases, under the rules of
revision B. The constraints in ``constraints/revc/`` keep every budget at its percentage: the point
stream at 40% (355.6 ps), the voxel stream at 45% (400.0 ps), both rounded up to the next 0.1 ps,
and the partition links at 58% and 62% (515.5 ps and 551.1 ps). The setup uncertainty stays at the
locked 29.5 ps and the hold uncertainty at 8 ps. The register port and scan shift are unchanged.

``make revc`` runs the ECO stage (``flow/eco.tcl``) on each level into ``build/revc/``, the
partitions first and then the top with the partitions' revision C views. The stage is the one of
revision B. Its repair branch now runs in three steps, each only while the functional setup slack
is under the 10 ps margin: threshold swaps alone, then swaps and sizing, then swaps, sizing and
buffers. Hold is then read at FF in both modes and repaired where it is negative. Buffer removal,
pin swaps, gate and register copies and the last steps of the repair stay barred, so that no cell
is removed, no logic is rebuilt and no clock tree cell is touched. Revision B was built again with
the new stage and again changed no instance; its final DEF of the key-and-sort partition is equal
byte for byte to the one before.

Starting point (run revc-start)
-------------------------------

The final databases of revision A were timed at revision C's clock without any change, at commit
9c34298: by the sign-off command per level (``--only slack,electrical`` with revision C's
configurations and ``-D build=build``, the top with revision A's partition views), by the ECO
stage's own timer (the ``before`` timing of ``make revc``), and flat across the hierarchy
(``make check-flat`` with ``CONSTRAINT_DIR=constraints/revc`` on revision A's layouts).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, sign-off (ps)
     - Hold, sign-off (ps)
     - Setup, ECO timer (ps)
     - Hold, ECO timer (ps)
     - Verdict of the two checks
   * - ``vxp_bank``
     - +52.9
     - +12.3
     - +48.1
     - +12.4
     - pass
   * - ``vxp_keysort``
     - -1.9, 5 of 8,940 endpoints miss
     - +12.1
     - -17.3, 171 endpoints miss, TNS -439.6
     - +10.3
     - slack fails
   * - ``kopje_vxp``
     - +120.7
     - +9.9
     - +113.3 (revision C views)
     - +10.3
     - slack fails: minimum period of ``u_keysort/clk``, -17.5 ps

The top fails on the key-and-sort partition's timing view, which gives ``clk`` a minimum period of
0.9063 ns. The view is written by the layout tools' timer, so it carries that timer's -17.5 ps, not
the sign-off's -1.9 ps.

.. list-table:: Flat timing at SS, worst path of each risk class (ps)
   :header-rows: 1

   * - Class
     - Revision B
     - Revision C, start
     - Hold at FF, start
   * - sort network, cross-stage
     - +35.2
     - -17.2
     - +13.9
   * - distribution bus
     - +388.5
     - +336.1
     - +47.0
   * - drain bus
     - +430.2
     - +377.8
     - +36.9
   * - bank merge loop
     - +250.0
     - +197.6
     - +14.6

Every class loses the 52.4 ps by which the period shrinks, since nothing in the layout changed. Only
the sort network misses. Its worst path runs from ``u_bitonic.g_stage[3]`` group 1 bit 46 to
``g_stage[5]`` group 1 bit 19, as in revision B. The flat setup slack at SS is -17.2 ps (TNS
-438.5 ps), hold at FF +9.7 ps, and scan shift keeps +753.9 ps.

Why the sign-off reads the sort network better
----------------------------------------------

At revision B the sign-off gave the key-and-sort partition +50.5 ps, and flat timing +35.2 ps on the
same path. The partition alone in the ECO stage's timer gave +35.1 ps, so the hierarchy is not the
cause. Read side by side, the sign-off's report (path to bit 22, +50.5 ps) and the ECO timer's
(path to bit 19, +35.1 ps) agree on everything but the data path:

.. list-table:: The path from ``g_stage[3]`` group 1 bit 46 at revision B, SS (ps)
   :header-rows: 1

   * - Item
     - Sign-off
     - ECO timer
   * - launch clock at the register
     - 207.9
     - 208.9
   * - capture clock at the register, less the period
     - 171.2
     - 172.4
   * - clock reconvergence pessimism
     - 7.0
     - 7.1
   * - uncertainty, derates
     - 29.5, 0.95 and 1.05
     - 29.5, 0.95 and 1.05
   * - setup time
     - 27.1
     - 27.6
   * - data arrival at the endpoint
     - 1012.0
     - 1028.4

The clock paths, the pessimism and the derates match within 1.2 ps. The data path is 15.6 ps
longer in the ECO timer, and the gap builds up cell by cell: the same OA331x1 (``_16761_``) takes
42.9 ps in the sign-off and 47.6 ps in the ECO timer with the same load and input slew. The path is
inside the partition, so the slew and load at its pins do not enter. To split the gap, the same
layout was timed with both timers and both extractions, the flow's SPEF and the one that the
sign-off extracted:

.. list-table:: Worst setup slack of the key-and-sort partition at revision B, SS (ps)
   :header-rows: 1

   * - Timer
     - Flow's extraction
     - Sign-off's extraction
   * - the layout tools' timer (ECO stage, flat timing, timing views)
     - +35.1
     - +40.8
   * - OpenROAD's timer, which the sign-off runs
     - +44.8
     - +50.5

OpenROAD's timer with the sign-off's extraction gives the sign-off's +50.5 ps exactly. Over the
400 worst setup endpoints the sign-off reads 11.9 ps better on average, 0.3 to 21.8 ps. Of that,
the delay calculation of the two timers gives 6.2 ps on average (0 to 16.6 ps), most on cells that
drive resistive wires, and the extraction 5.7 ps (0.3 to 8.8 ps), from slightly lower wire
capacitance (15.13 fF against 15.36 fF on the net of ``_16770_``). Hold at FF agrees within 0.9 ps
over the 400 worst endpoints, the sign-off 0.3 ps worse on average.

The gap is therefore not a fixed amount, and it lies on the side of the sign-off. Flat timing, the
partitions' timing views and the top's minimum-period check all use the layout tools' timer and
the flow's extraction, and they read the sort network within 0.1 ps of the ECO stage. The ECO
stage therefore repairs to a setup margin of 10 ps on its own timer (``REVC_SETUP_MARGIN`` in
``flow/revc.mk``). That closes flat timing and the top's check with the partition, and covers the
new extraction of the rerouted nets, which the first round showed to cost 0.5 ps. A margin on the
sign-off's figure would not, since it can read 22 ps better than flat timing. The integration notes
give the same offset.

Round 1 (run eco-revc-1)
------------------------

``make revc`` at commit 9c34298. The banks and the top meet revision C on revision A's layout with
more than the margin, so their ECO stage finds nothing to repair and keeps the layout. The
key-and-sort partition is repaired.

.. code-block:: text

    eco: before, func mode at SS: setup WNS -17.3 ps, TNS -439.6 ps, hold WNS 32.7 ps
    eco: setup -17.3 ps, repair by vt_swap
    (the repair reports 48 instances resized, all by threshold, and 3 hold buffers inserted)
    eco: functional hold 11.3 ps at FF
    eco: shift hold 11.3 ps at FF
    eco: 3 added, 48 resized (48 of them threshold swaps), 0 moved, 0 removed of 16873 logic cells (0.30%)
    eco: 0 rule markers after the ECO
    eco: after, func mode at SS: setup WNS 9.5 ps, TNS 0.0 ps, hold WNS 28.7 ps

The threshold swaps alone reached the margin (9.98 ps before rerouting), so the sizing and
buffering steps found nothing to do. The 48 swaps from LVT to SLVT are 19 INVx1, 10 SDFHx1 (the
launching registers in stages 1, 3 and 7), 4 AO22x1, 3 OA332x1, 3 AO32x1, 2 AO221x1, 2 AO21x1 and
one each of OA22x2, OA331x1, OA222x2, AO331x1 and OA211x2. The faster registers brought the hold of
three scan inputs behind them in stage 3 down to 9.0 ps, and the repair put a hold buffer on each
(``hold4073`` to ``hold4075``), which gave 11.3 ps. Only the 51 changed cells moved, and their 160
nets were rerouted.

.. list-table:: Key-and-sort partition, ECO timer (ps)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - failing setup endpoints at SS
     - 171
     - 0
   * - setup WNS at SS, func
     - -17.3
     - +9.5
   * - hold WNS at SS, func and shift
     - +32.7
     - +28.7
   * - hold WNS at FF, func
     - +10.3
     - +10.3
   * - hold WNS at FF, shift
     - +12.3
     - +11.3
   * - setup WNS at SS, shift
     - +4477.9
     - +4477.6

.. list-table:: Changes against revision A
   :header-rows: 1

   * - Level
     - Added
     - Resized (threshold swaps)
     - Moved
     - Removed
     - Share (limit 4%)
     - SLVT share (limit 35%)
     - Rule markers
   * - ``vxp_bank``
     - 0
     - 0
     - 0
     - 0
     - 0.00%
     - 0.4%
     - 0
   * - ``vxp_keysort``
     - 3
     - 48 (48)
     - 0
     - 0
     - 0.30%
     - 2.5%
     - 0
   * - ``kopje_vxp``
     - 0
     - 0
     - 0
     - 0
     - 0.00%
     - 2.9% (block 1.7%)
     - 0

``make check-frozen-revc`` (``scripts/eco_frozen.py``) passed at every level: outline, pins and every
start cell kept apart from the counted changes, with the same counts. The SLVT shares come from
``make checks-revc``.

The top's ECO stage read +113.3 ps with the partitions' revision C views. The top and the banks are
unchanged, so their sign-off stops on the frozen check as in revision B, and the tool rows of
revision B stand for them in ``signoff/pending`` (``make check-frozen-revc`` stands in).

Equivalence of round 1
~~~~~~~~~~~~~~~~~~~~~~

The key-and-sort partition's final netlist was proved equal to the frozen RTL by the equivalence
tool (``make -o FILE equiv-vxp_keysort EQUIV_NETLIST=build/revc/vxp_keysort/final.v``, 128 s, exit
0, with ``scan_en`` held at 0). The same proof on the netlist that the ECO stage wrote again for run
signoff-4, from an empty build folder, also ended equivalent with exit 0, in 177 s. The banks' and the top's final netlists are revision A's, which
``runs/equivalence.rst`` gives as proved, the top in two links. The sign-off's ``equiv`` and ``rtl``
checks passed on the partition's netlist.

Timing of round 1
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - sign-off, ``vxp_keysort-revc`` (``--only slack,electrical``)
     - +16.3
     - +11.1
   * - sign-off, ``kopje_vxp-revc`` with the revision C views (``--only slack,electrical``)
     - +120.7
     - +9.9
   * - flat timing, func (``make checks-revc``)
     - +9.5
     - +9.7
   * - flat timing, shift
     - +753.9
     - +9.7

The sign-off's worst path of the partition is now a stage 7 to stage 9 path (bit 49 of group 1 to
bit 21), and the top's minimum-period check passes with the new view. Flat timing's worst path is
still on the sort network, at +9.5 ps, and the other classes are unchanged. The level checks (10 of
10), the reset check from an unknown state and the exception coverage passed on revision C, and
the scan flush passed all 16 chains in revision C's final netlists (``make flush-final-revc``).

Sign-off of round 1 and the FIFO assertions
-------------------------------------------

The first whole sign-off of the key-and-sort partition (``make signoff-revc-vxp_keysort`` at commit
41bccf5) failed in ``gatesim`` and ``record``. The record had no row for ``vxp_keysort-revc`` yet.
The gate-level runs of the final netlist inside the top bench failed with the second random start
state in all 12 tests, and passed with the first and third and with every register at one:

.. code-block:: text

    FAIL  gatesim      12 of 24 items passed, 669 s
            fail final/test=workload: fails from seed2: %Error: vxp_bank_fifo.sv:88: Assertion failed in kopje_vxp_tb.dut.u_bank1.u_fifo
    [3000] %Error: vxp_bank_fifo.sv:88: Assertion failed in kopje_vxp_tb.dut.u_bank1.u_fifo: 'assert' failed.

The assertion is bank 1's check that no beat enters its full input FIFO, and it fired at the third
clock edge of the run, long before the bench releases the reset (120 ns). The reset of a bank's
FIFO passes three registers after ``rst_n`` (the top's ``bank_rst_n``, the bank's ``rst_entry_n``
and ``rst_fifo``), so for the first three edges the FIFO's reset, its pointers and the key-and-sort
partition's valid all hold their power-up values. The assertion is guarded by ``!rst`` alone and
checks that state.

Probe runs in the project's simulator showed that the ECO does not cause this. The top bench was
run on the RTL alone with 60 random start states of the design's registers, drawn by the simulator
from 60 seeds, in test ``static`` at 0.8888 ns. The probe runs were made by hand in a scratch folder
and are not kept in the repository. Start states 7, 51 and 57 failed on the same bank FIFO assertion at the
first or second clock edge, and 15 and 19 on the key-and-sort partition's receive FIFO assertion
(``vxp_ks_fifo.sv``, guarded by ``disable iff (rst)``) at the first edge. The same bench with the
partition's final netlist of revision A and of revision C, 40 start states each, failed on start
state 7 alone in both, at 444 ps in bank 1's FIFO. The revision C netlist only changes which random
values the sign-off's second draw gives to which register. Revisions A and B carry the same
assertions, and their sign-off draws happen to miss such a state.

The assertions are fixed for revision C by a patch in ``eco/revc/fifo_assertions.patch``, which
``make`` applies to a copy of the frozen RTL in ``build/revc/src/rtl/``. Revision C's design files
name that copy. Each of the two FIFOs gets a register that is set by its reset and has no reset of
its own, starting at 0, and the assertions check only from the edge after it is set. No logic
changes, so the netlists stay those of the ECO, and the frozen RTL and revisions A and B are left as
they are. With the patched copy, the 60 start states of the RTL probe all passed.

With the patched copy the key-and-sort partition's whole sign-off passed (run signoff-4 below).

Sign-off of revision C (run signoff-4)
--------------------------------------

Run signoff-4 is the whole sign-off of each level of revision C at commit c9b6997, one level at a
time with four jobs, each with ``--record`` so that ``runs/signoff.csv`` holds its figures
(``make signoff-revc-LEVEL SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record THREADS=4``). The layouts were
built again from an empty build folder by ``make all revb revc THREADS=4`` and the ECO stage gave
the counts of round 1 again.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Changed-cell goal
     - IR drop
     - Power (mW)
   * - ``vxp_bank``
     - SIGNOFF OPEN, 27 passed; open: frozen, goals (tool rows)
     - +52.9
     - +12.3
     - no figure (unchanged layout)
     - 0.34%
     - 14.46
   * - ``vxp_keysort``
     - SIGNOFF PASS, 28 passed
     - +16.3
     - +11.1
     - 0.40% (51 of 12,767 logic cells)
     - 0.27%
     - 3.30
   * - ``kopje_vxp``
     - SIGNOFF OPEN, 27 passed; open: frozen, goals (tool rows), levels
     - +120.7
     - +9.9
     - no figure (unchanged layout)
     - 1.47% (VDD)
     - 65.12

The key-and-sort partition's gate-level check passed all 24 runs (the synthesized and final
netlists, 12 tests, each from three random start states and from all ones), and its frozen check
passed all seven items: no port, pin, outline, clock tree or placement change and only sizes and
buffers in the logic, with 3 cells added and 48 resized. The sign-off's changed-cell goal counts the
51 changes against the partition's 12,767 logic cells, where the ECO stage counts them against its
16,873 placed cells without fill and taps; both are under 4%. Its worst setup path is the stage 7 to
stage 9 path of round 1. The bank and the top stop on the frozen check of an unchanged layout and
then have no changed-cell figure, as in revision B; these are the 'tool:' rows of
``signoff/pending``, and every other check passed.

The top's ``levels`` check reads the partitions' verdicts of revision C and fails on the bank's
SIGNOFF OPEN alone; it is listed at the bank's level. Its gate-level check passed all 24 runs and
its mutants 30 of 30 (control 20 of 20). Power rises with the clock: the top's 65.12 mW is the sum
of four banks at 14.46 mW, the key-and-sort partition at 3.30 mW and the top's own logic. The
static drop on the top's VDD rises with it, to 1.47% (9.25 mV, at the north edge by output 908)
against the limit of 1.5%, where revision A had 1.37% and revision B 1.41%. It passes, with 0.03% of
margin; a faster grade on this supply grid would not.
