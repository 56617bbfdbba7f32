Sign-off runs
=============

``make signoff-LEVEL`` runs the whole sign-off command on one level, and ``make signoff`` runs every
level in turn (the partitions first, because the top's run reads their verdicts) and then the
project's own checks. The command's report of each run is in ``build/signoff/LEVEL/``, and its
main figures are kept in ``runs/signoff.csv`` (written with ``SIGNOFF_FLAGS=--record``).

Revision A, first whole runs
----------------------------

The runs below were made on the layout of run route-2 (commit 155508d, all three levels routed with
no router violations), one level at a time with four jobs.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup slack (ns)
     - Hold slack (ns)
     - Power (mW)
     - Run time
   * - ``vxp_keysort``
     - SIGNOFF PASS, 26 checks passed
     - 0.0893
     - 0.0128
     - 3.05
     - 12 min
   * - ``vxp_bank``
     - SIGNOFF FAIL on ``record`` alone (28 checks passed), before ``runs/signoff.csv`` held its figures
     - 0.1960
     - 0.0121
     - 14.15
     - 11 min

Excerpt of the key-and-sort partition's run::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
            note: 15709 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
            note: survivor 109 (control): rtl/vxp_batch.sv:57: u_batch.rst stuck at 0 ...
    SIGNOFF PASS vxp_keysort: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, goals, faults, record

Excerpt of the bank partition's run::

    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for vxp_bank: run once with --record, and commit it
    SIGNOFF FAIL vxp_bank (not signed off): 28 passed; failed: record

Notes on what was read:

- The SRAM has only a typical timing view, so the sign-off derates it by 10% and marks its paths as
  estimates. Its power is the Liberty figure plus the 2.5 mW that the limits add.
- The drop analysis of a partition feeds each supply at its own M6 pins, which is the partition's
  share of the 3% split. The top's share is judged at the top.
- The kit has no LVS deck. The sign-off traces the GDS's metal and vias to the cells' pins and
  extracts no devices. The SRAM has no layout in the kit and is a black box in both decks.

Revision A, signoff-2: every level passes
-----------------------------------------

The runs below were made on the layout of run route-3, rebuilt by ``make all`` from a clean build
folder at commit 813d10c (RTL, constraints and flow of commit 1c02151), one level at a time with
four jobs, partitions first. ``runs/signoff.csv`` holds the figures that ``--record`` wrote for
this layout, and the ``record`` check of each run found its figures within 2% of them.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup slack (ns)
     - Hold slack (ns)
     - Static drop (%)
     - Power (mW)
   * - ``vxp_bank``
     - SIGNOFF PASS, 29 checks passed
     - 0.1445
     - 0.0123
     - 0.31 (VSS)
     - 14.13
   * - ``vxp_keysort``
     - SIGNOFF PASS, 27 checks passed
     - 0.0897
     - 0.0121
     - 0.25 (VDD)
     - 3.04
   * - ``kopje_vxp``
     - SIGNOFF PASS, 30 checks passed
     - 0.2076
     - 0.0099
     - 1.37 (VDD)
     - 63.27

Excerpt of the top's run::

    PASS  power        4 of 4 items passed, 412 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each vxp_bank counts with the 14.13 mW of its own run
            note: each vxp_keysort counts with the 3.042 mW of its own run
    PASS  ir           2 of 2 items passed, 502 s
            note: static, with ideal supplies: VDD over its 34 pin shapes on M7; VSS over its 34 pin shapes on M7
    PASS  drc          3 of 3 items passed, 1487 s
            note: the deck ran on 148 of the die's 740 windows; --seed draws others
            note: 62781 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kopje_vxp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What the runs leave out, from their notes:

- The top's power is its own cells on the workload's activity plus each partition's power from
  that partition's run: 4 x 14.13 + 3.04 + 3.69 = 63.27 mW. Glitch power is left out.
- The drop at the top (1.37% on VDD, worst at the north edge near the output buffers) and in each
  partition (at most 0.31%) is read with ideal supplies at the level's own top-layer pins. Summed,
  the worst rail takes 1.68% of the 3% that the requirements allow.
- The DRC deck runs on a sample of windows: 36 of 136 in the bank, 36 of 51 in the key-and-sort
  partition and 148 of 740 at the top. Further draws are listed below.
- Mode shift is timed, but its paths were not searched for false paths.
- The SRAM's paths are estimates from its typical view, derated by 10%.

Further draws on the signoff-2 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run below draws other windows or mutants with ``--seed`` and its own ``--out`` folder, so it is
no sign-off by itself.

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Result
   * - ``vxp_bank``
     - ``--only drc --seed 2`` and ``--seed 3``
     - pass, 36 of 136 windows each
   * - ``vxp_keysort``
     - ``--only drc --seed 2`` and ``--seed 3``
     - pass, 36 of 51 windows each
   * - ``kopje_vxp``
     - ``--only drc --seed 2``
     - pass, 148 of 740 windows
   * - ``vxp_bank``, ``vxp_keysort``
     - ``--only coverage,mutants --seed 1``
     - pass; survivors in the mutation record

The draws may overlap, so the windows checked in all are not counted here.

Closing run: both revisions from a clean checkout (signoff-3)
-------------------------------------------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=4 CHECK_THREADS=3`` ran on a fresh clone of commit 6a5c1e5
with an empty build folder. It built revision A to GDS, ran the timing ECO stage of revision B,
the scan flush of the final netlists, the whole sign-off of every level of both revisions one at a
time, and the project's own checks on both revisions. The sign-off read the locked limits, with the
top's outline goal, and found the project's copies equal. Revision A's figures equal those of
signoff-2, so the ``record`` checks passed without a new record.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup slack (ns)
     - Hold slack (ns)
     - Static drop (%)
     - Power (mW)
   * - ``vxp_bank``
     - SIGNOFF PASS, 29 checks passed
     - 0.1445
     - 0.0123
     - 0.31
     - 14.13
   * - ``vxp_keysort``
     - SIGNOFF PASS, 27 checks passed
     - 0.0897
     - 0.0121
     - 0.25
     - 3.04
   * - ``kopje_vxp``
     - SIGNOFF PASS, 30 checks passed
     - 0.2076
     - 0.0099
     - 1.37
     - 63.27
   * - ``vxp_bank-revb``
     - SIGNOFF OPEN, 28 checks passed, open: frozen, goals
     - 0.1053
     - 0.0123
     - 0.32
     - 14.26
   * - ``vxp_keysort-revb``
     - SIGNOFF OPEN, 27 checks passed, open: frozen, goals
     - 0.0505
     - 0.0121
     - 0.26
     - 3.14
   * - ``kopje_vxp-revb``
     - SIGNOFF OPEN, 28 checks passed, open: frozen, levels, goals
     - 0.1731
     - 0.0099
     - 1.41
     - 64.00

Excerpt of the top's revision A run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  slack        42 of 42 items passed, 150 s
    PASS  power        4 of 4 items passed, 333 s
            note: each vxp_bank counts with the 14.13 mW of its own run
            note: each vxp_keysort counts with the 3.042 mW of its own run
    PASS  ir           2 of 2 items passed, 379 s
    PASS  drc          3 of 3 items passed, 1337 s
            note: the deck ran on 148 of the die's 740 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kopje_vxp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpt of the bank's revision B run (long lines cut)::

    OPEN  frozen       0 of 1 items passed, 7 s
            error run: frozen.start is the final layout itself [open: tool: the check stops with ...]
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  slack        33 of 33 items passed, 121 s
    PASS  power        3 of 3 items passed, 307 s
    PASS  rtl          6 of 6 items passed, 321 s
    PASS  ir           2 of 2 items passed, 353 s
    OPEN  goals        3 of 4 items passed, 0 s
            error changed_cells_pct: this run measured no figure cells_added; ...
    SIGNOFF OPEN vxp_bank-revb (not signed off): 28 passed; open: frozen, goals; not applicable:
    antenna, rebuilt, levels, faults

Revision B is not signed off. Each level's verdict is OPEN, because the frozen check stops on a
layout that the ECO left unchanged and the goal on the share of changed cells then has no figure.
Every other check passes, the equivalence of the final netlist with the RTL (``equiv``, ``rtl``)
included. At the top the ``levels`` check is open too, because it reads the partitions' OPEN
verdicts. The own frozen comparison that stands in found no cell changed at any level.

The project's own checks passed on both revisions in the same run: the scan flush of all 16 chains
in the final netlists, flat timing (revision A: setup +74.4 ps and hold +9.7 ps in func, +845.5 ps
and +9.7 ps in shift; revision B: +35.2 ps and +9.7 ps, +806.3 ps and +9.7 ps), the ten level
targets, the four-state reset check, the exception coverage in both modes at SS and FF, and the
frozen comparison of each ECO (no cell changed). The summed drop of revision B is 1.41% at the top
and 0.32% in a bank, 1.73% of the 3% allowed. The DRC deck ran on sampled windows as before, and the
scan flush was not run on revision B's netlists, which equal revision A's.

