Release 1.5
===========

Release 1.5 is commit 4ef4181. It delivers A4, B4 and C4: A3, B3 and C3 of release 1.4 with the
overflow mark on ``vx_tdata[245]`` added by a functional ECO on their routed layouts
(``eco_overflow.rst``). Their key-and-sort partition is that of A3, B3 and C3. It is release-6's commit
2825af6 with the mutants' record (3f74dd6), the power split's fix (c90d6d8) and release-6's record
(4ef4181) added. Run release-7 built it from a fresh clone of
that commit with an empty build folder and ran::

    make signoff THREADS=4 SIGNOFF_JOBS=8 CHECK_THREADS=3 SIGNOFF_FLAGS=--release

The target did what it did in release-6 (below): every level of A2, B2 and C2, A3, B3 and C3 on
them, the bank and the top resynthesized with the mark, A4, B4 and C4 on A3, B3 and C3, the scan
flushes of A4, B4 and C4, the whole sign-off with the release bars (sign-off command 1.6d, eight
jobs, one run at a time) of the key-and-sort partitions of A3, B3 and C3 and of the banks and tops
of A4, B4 and C4, the sign-off's power check alone on the banks and tops of A3, B3 and C3, the
power split of all six, the project's own checks on A4, B4 and C4 and the pin check. It took
2 hours 19 minutes (20:27:56 to 22:46:49 UTC on 2026-12-24). The most memory in use at once,
sampled every 20 s, was 10,231 MiB. ``make`` exited with status 0.

The final DEF and netlist of every level of A3, B3, C3, A4, B4 and C4 are byte-identical to
release-6's. Their GDS files differ only in the date fields of the library and structure records
(compared with those fields set to zero).

Verdicts
--------

Every level of A4, B4 and C4 passes the release bars with nothing open::

    SIGNOFF PASS vxp_keysort-a3: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vxp_keysort-b3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vxp_keysort-c3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vxp_bank-a4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kopje_vxp-a4: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vxp_bank-b4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kopje_vxp-b4: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vxp_bank-c4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kopje_vxp-c4: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check judged each bank and top against its A3, B3 or C3 start and passed: 37 cells added
at each bank and 69 at each top, none removed, resized or moved (68, 70 and 69 nets routed again at
the banks, 171, 171 and 169 at the tops). ``record`` passed in all nine runs against
``runs/signoff.csv``. The power recovery's two rows of the project's own in ``signoff/pending``
left every verdict at PASS, and the run printed nothing about them.

The power split's own sums equal the sign-off's power at all six levels of A3, B3 and C3 and all
six of A4, B4 and C4 (tops of A3, B3 and C3 62.354, 63.075 and 64.208 mW, with the key-and-sort
partitions counted once, by the sign-off's power check).

Figures
-------

Every sign-off figure equals release-6's (table below in the first run's section): setup at SS
bank/top +13.8/+28.6 ps (A4), +11.1/+23.8 ps (B4), +16.5/+20.7 ps (C4), key-and-sort +28.1,
+23.5, +15.7 ps; hold at FF +13.4/+8.8, +13.4/+8.8, +13.5/+8.8 ps; static drop at most 0.37%;
power of the banks and tops 14.03/62.38, 14.16/63.10, 14.35/64.24 mW against 14.03/62.35,
14.15/63.07, 14.35/64.21 mW for A3, B3 and C3; bench_tile_cycles 2,050 at every level.

In the same run, the scan flush passed every chain of A4, B4 and C4 at its new length, and the own
checks passed on each: flat setup at SS +7.2, +7.4 and +10.0 ps and hold at FF +9.0 ps (func), and
+699.2, +682.4 and +646.1 ps and +9.0 ps (shift); the level checks, 10 of 10; the reset check from unknown
states (``RESET X PASS``) and the exception check in all four mode and corner pairs. ``make
check-pins`` passed at all 21 levels of A2, A3, B3, C3, A4, B4 and C4.

Hand-off views
--------------

Run handoff-8 is ``make handoff THREADS=4`` on release-7's build, after the release run
(``handoff.rst``). It wrote the views of A4, B4 and C4 (GDS, every level's LEF and SS and FF
models, netlist, SPEF and standalone SDC) and read them back, and make ended without an error (its
exit status was not captured apart from that). The standalone SDC gave the same worst slack as the
project's constraints in all 216 figures, the top's models differ from flat timing by the clock
arrival of each port group and by at most 0.74 ps besides, each top LEF read back as a block of
362.880 x 192.510 um with 442 pins, and the die-shape check passed at all nine levels. Each of the
234 view and report text files (LEF, Liberty, SDC, netlist, SPEF, DEF, model tables) is
byte-identical to that of run handoff-7 on the working build.

Release 1.5, first run
======================

Release 1.5 is to deliver A4, B4 and C4, and commit 2825af6 was built for it. A4, B4 and C4 are A3, B3 and C3 of release 1.4 with the
overflow mark on ``vx_tdata[245]`` added by a functional ECO on their routed layouts
(``eco_overflow.rst``). Their key-and-sort partition is that of A3, B3 and C3. Run release-6 built
it from a fresh clone of that commit with an empty build folder and ran::

    make signoff THREADS=4 SIGNOFF_JOBS=8 CHECK_THREADS=3 SIGNOFF_FLAGS=--release

The target built every level of A2, B2 and C2, A3, B3 and C3 on them, resynthesized the bank and
the top with the mark and made A4, B4 and C4 on A3, B3 and C3, flushed the scan chains of A4, B4
and C4, and ran the whole sign-off with the release bars (sign-off command 1.6d, eight jobs, one run
at a time) of the key-and-sort partitions of A3, B3 and C3 and of the banks and tops of A4, B4 and
C4. It then ran the sign-off's power check alone on the banks and tops of A3, B3 and C3, the power
split of all six, the project's own checks on A4, B4 and C4 and the pin check. It took
2 hours 24 minutes (17:18:45 to 19:42:24 UTC on 2026-12-24): synthesis, the layouts and the scan
flushes about 30 minutes, the nine whole sign-off runs 97, the six power runs 14, and the power
split, own checks and pin check 3. The most memory in use at once, sampled every 20 s, was
11,220 MiB.

``make`` exited with an error (status 2 from the run's wrapper), so this run does not release 1.5.
Every sign-off run and every own check passed. The power split failed at the three tops of A3, B3
and C3::

    power: FAIL own sum 62.3536 mW differs from the sign-off's 65.2764 mW (own cells, partitions' runs added)
    power: FAIL own sum 63.0749 mW differs from the sign-off's 66.1031 mW (own cells, partitions' runs added)
    power: FAIL own sum 64.2079 mW differs from the sign-off's 67.4251 mW (own cells, partitions' runs added)

A top's power check alone counts each partition whose own whole run has passed in the same build
(``each vxp_keysort counts with the 2.923 mW of its own run``). In release 1.4 no start's partition
had a whole run, but here the key-and-sort partitions of A3, B3 and C3 do, and the split added them
a second time. ``scripts/power_split.py`` now reads that note and adds only the partitions that the
check did not count. Run split-1 repeated ``make power-split POWER_SPLIT_LAYOUTS="a3 b3 c3 a4 b4
c4"`` with the fixed script on this build: every level's own sum equals the sign-off's (the tops of
A3, B3 and C3 62.354, 63.075 and 64.208 mW), exit status 0. Release 1.5 needs ``make signoff``
again from a commit with the fix.

Verdicts
--------

Every level of A4, B4 and C4 passes the release bars with nothing open::

    SIGNOFF PASS vxp_bank-a4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vxp_keysort-a3: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS kopje_vxp-a4: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vxp_bank-b4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vxp_keysort-b3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kopje_vxp-b4: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vxp_bank-c4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vxp_keysort-c3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kopje_vxp-c4: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check judged each bank and top against its A3, B3 or C3 start and passed: 37 cells added
at each bank and 69 at each top, none removed, resized or moved (68 to 70 nets routed again at a bank, 169 to 171 at a top).
The key-and-sort partitions are judged against A2, B2 and C2 as in release 1.4. ``record`` passed
in all nine runs against ``runs/signoff.csv``, which held the figures of runs signoff-14 to
signoff-22. The power recovery's two rows of the project's own in ``signoff/pending`` left every
verdict at PASS. The runs of A3, B3 and C3's banks and tops are the power check alone
(``SIGNOFF PARTIAL``), for the before-and-after power; release 1.4 stays their sign-off.

Figures
-------

Timing, drop and power are the sign-off's own in run release-6: setup at SS and hold at FF, the
worse of func and shift, the worse rail's static drop, power of the workload run at SS (a top's
power is the block's). Every figure equals that of runs signoff-17 to signoff-22 on the working
build. The key-and-sort partitions' figures are those of release 1.4.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Setup (ps)
     - Hold (ps)
     - Cells added
     - Drop
     - Power (mW)
     - Power of the start (mW)
   * - ``vxp_bank``
     - A4
     - +13.8
     - +13.4
     - 37
     - 0.33%
     - 14.03
     - 14.03
   * - ``kopje_vxp``
     - A4
     - +28.6
     - +8.8
     - 69
     - 0.31%
     - 62.38
     - 62.35
   * - ``vxp_bank``
     - B4
     - +11.1
     - +13.4
     - 37
     - 0.35%
     - 14.16
     - 14.15
   * - ``kopje_vxp``
     - B4
     - +23.8
     - +8.8
     - 69
     - 0.32%
     - 63.10
     - 63.07
   * - ``vxp_bank``
     - C4
     - +16.5
     - +13.5
     - 37
     - 0.37%
     - 14.35
     - 14.35
   * - ``kopje_vxp``
     - C4
     - +20.7
     - +8.8
     - 69
     - 0.34%
     - 64.24
     - 64.21

In the same run, the scan flush passed every chain of A4, B4 and C4 at its new length, and the own
checks passed on each: flat setup at SS +7.2, +7.4 and +10.0 ps and hold at FF +9.0 ps (func), the
level checks 10 of 10, the reset check from unknown states and the exception check. ``make
check-pins`` passed at all 21 levels of A2, A3, B3, C3, A4, B4 and C4.

What was not run
----------------

``make handoff`` is not part of ``make signoff``. It ran on the working build as run handoff-7
(``handoff.rst``), on layouts whose sign-off figures equal release-6's, and not on this build.

Release 1.4
===========

Release 1.4 is commit 7df4b16. It delivers A3, B3 and C3: A2, B2 and C2 of release 1.3 with their
power recovered in place by the stage of run power-9, a change of implants and cell sizes on the
same placement and routing (``power.rst``). Run release-5 built it from a fresh clone of that commit
with an empty build folder and ran::

    make signoff THREADS=4 SIGNOFF_JOBS=8 CHECK_THREADS=3 SIGNOFF_FLAGS=--release

The target built every level of A2, B2 and C2 and then A3, B3 and C3 on them, flushed the scan
chains of A3, B3 and C3, ran the whole sign-off of every level of each with the release bars
(sign-off command 1.6d, eight jobs, one run at a time), the sign-off's power check alone on every
level of A2, B2 and C2, the power split of all six, and the project's own checks on A3, B3 and C3.
It took 2 hours 21 minutes (06:35:52 to 08:57:18 UTC on 2026-12-24): synthesis, the six layouts and
the scan flushes about 32 minutes, the nine whole sign-off runs 87, the nine power runs 19 and the
power split, own checks and pin check 3. The most memory in use at once, sampled every 20 s, was
11,364 MiB. ``make`` exited with status 0.

Verdicts
--------

Every level of every delivered revision passes the release bars with nothing open::

    SIGNOFF PASS vxp_bank-a3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vxp_keysort-a3: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS kopje_vxp-a3: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vxp_bank-b3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vxp_keysort-b3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kopje_vxp-b3: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vxp_bank-c3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vxp_keysort-c3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kopje_vxp-c3: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check judged every level against its A2, B2 or C2 start and passed, with its keep list
(ports, pins, pin order, outline, clock tree, logic, placement). ``record`` passed in all nine
runs against ``runs/signoff.csv``, which then held the figures of runs signoff-11 to signoff-13. The
A2, B2 and C2 runs are the power check alone (``SIGNOFF PARTIAL``), for the before-and-after power;
release 1.3 stays their sign-off.

Figures
-------

Timing, drop and power are the sign-off's own in run release-5: setup at SS and hold at FF, the
worse of func and shift, the worse rail's static drop, power of the workload run at SS. The changed
instances are the sign-off's frozen check against the start (the cells resized by the power stage;
none added or removed), and the SLVT share comes from the level checks of ``make checks-a3``,
``-b3`` and ``-c3``, fill and taps left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Setup (ps)
     - Hold (ps)
     - Changed instances
     - SLVT
     - Drop VDD / VSS
     - Power (mW)
   * - ``vxp_bank``
     - A3
     - +13.9
     - +13.4
     - 4,683
     - 0.2%
     - 0.23% / 0.33%
     - 14.03
   * - ``vxp_keysort``
     - A3
     - +28.1
     - +9.0
     - 10,975
     - 1.5%
     - 0.38% / 0.23%
     - 2.92
   * - ``kopje_vxp``
     - A3
     - +36.7
     - +8.8
     - 10,476
     - 2.5% (block 1.2%)
     - 0.31% / 0.30%
     - 62.35
   * - ``vxp_bank``
     - B3
     - +11.2
     - +13.3
     - 4,662
     - 0.3%
     - 0.24% / 0.35%
     - 14.15
   * - ``vxp_keysort``
     - B3
     - +23.5
     - +9.0
     - 10,723
     - 1.8%
     - 0.39% / 0.24%
     - 3.03
   * - ``kopje_vxp``
     - B3
     - +27.3
     - +8.8
     - 10,464
     - 2.5% (block 1.3%)
     - 0.32% / 0.31%
     - 63.07
   * - ``vxp_bank``
     - C3
     - +16.6
     - +13.4
     - 4,604
     - 0.5%
     - 0.25% / 0.37%
     - 14.35
   * - ``vxp_keysort``
     - C3
     - +15.7
     - +9.5
     - 10,419
     - 1.9%
     - 0.43% / 0.25%
     - 3.22
   * - ``kopje_vxp``
     - C3
     - +29.9
     - +8.8
     - 10,449
     - 2.6% (block 1.5%)
     - 0.34% / 0.33%
     - 64.21

Block logic power (the sign-off's power less 2.5 mW for each SRAM) falls by 3.29% (A3 against A2),
3.21% (B3 against B2) and 2.95% (C3 against C2); the logic's leakage by 33%, 32% and 31%. No level's
power rises. The C3 figure misses the 3% target; the leakage target of half is missed at all three
(``power.rst``). Every setup figure keeps the stage's 10 ps margin, and every hold figure is
non-negative.

Own checks
----------

Every own check that ``make signoff`` runs passed on A3, B3 and C3:

- The scan flush passed all 16 chains of the final netlists at the top (2 in the bank, 4 in the
  key-and-sort partition) in each revision, 66 chain runs in all.
- Flat timing across the hierarchy met setup and hold in both modes at SS and FF. Func setup at SS
  and hold at FF: +11.7 and +9.0 ps (A3), +13.1 and +9.0 ps (B3), +10.0 and +9.0 ps (C3). Shift
  setup at SS: +699.2, +682.4 and +646.1 ps.
- The level checks passed 10 of 10 in each revision, the four-state reset run ended with
  ``RESET X PASS`` in each, and the exception check passed in both modes at SS and FF; the reset
  bound through the clear arcs reads +30.1, +31.8 and +32.4 ps, and the bound at the register port
  outputs +9,209.8 ps at the least.
- ``make check-pins`` found every signal pin of every level equal to its list in ``flow/pins/``.

The power split (``make power-split``) took the A2, B2 and C2 tops' power from runs of the power
check alone, which give the top's own cells without its partitions, so its block figures for those
three read 3.61, 3.73 and 3.91 mW. It did not fail. Commit 7212be6 adds the partitions' runs to
such a figure and fails on a mismatch; ``power.rst`` uses it on the same files.

``make handoff`` then ran on the same build folder (5 min 34 s, exit status 0, run handoff-6 in
``handoff.rst``): the standalone SDC gave the same worst slack in all 216 figures, the top's models
agreed with flat timing within 0.74 ps once the clock arrival is taken out, the top timed from the
partitions' views was within 1.3 ps of flat timing, and the die-shape check passed on the GDS and
LEF of all nine levels.

Not run or not judged
---------------------

- B2 and C2 are not signed off again; release 1.3 delivered them, with the unchanged levels on
  'tool:' rows. The frozen check was tried again on B2's bank after the release with sign-off 1.6d
  (run frozen-retry-1): it stops as before with "frozen.start is the final layout itself", so the
  rows of ``signoff/pending`` stay with the same wording.
- The frozen RTL keeps its FIFO assertions, which can fire from some random power-up states
  (``eco_revc.rst``); every delivered revision's sign-off reads the patched copy.
- The SRAM has only a typical timing view and no layout, so every figure that involves it is an
  estimate, and it is a black box in DRC and LVS. The sign-off's DRC runs on sampled windows.
- Releases 1.0 to 1.3 were not rebuilt; each is built at its own commit (README).

After the release, runs signoff-14 to signoff-16 ran the whole sign-off of A3, B3 and C3 again with
``--record`` (no release bars) on the working build at commit 284d240, whose DEF, netlist and
parasitics equal release-5's byte for byte, so that ``runs/signoff.csv`` holds the delivered
layouts' figures. SIGNOFF PASS at all nine levels, and every figure equals release-5's but the
simulation time and the bank's control mutant share (90% without the release bars, 75% with them,
a different draw).

Release 1.3
===========

Release 1.3 is commit f650001. It delivers layout revision 2 of the three speed grades: A2, a new
layout of all layers of revision A from the frozen netlist with the core held back one row from the
north and south die edges, and B2 and C2, the unchanged timing ECO stages of revisions B and C made
on A2 (``layout_rev2.rst``). Run release-4 built it from a fresh clone of that commit with an empty
build folder and ran::

    make signoff THREADS=4 SIGNOFF_JOBS=8 CHECK_THREADS=3 SIGNOFF_FLAGS=--release

The target built every level of A2, B2 and C2, flushed their scan chains, ran the whole sign-off of
every level of each with the release bars (sign-off command 1.6d, eight jobs, one run at a time) and
then the project's own checks on each. It took 1 hour 31 minutes (22:23 to 23:55 UTC on 2026-12-23):
synthesis, the layout of the three revisions and the scan flushes under 6 minutes, the nine
sign-off runs 84 minutes and the own checks 2. The most memory in use at once, sampled every 20 s,
was 10,887 MiB. ``make`` exited with status 2 (``make: *** [Makefile:189: signoff] Error 1``): the
recipe returns 1 once everything has run, because some runs failed.

The project's flat-timing, parasitics and exception sessions ran with four threads, not the three
that ``CHECK_THREADS`` asks for: ``THREADS`` on make's command line overrides the targets' own
setting. The thread count was pinned either way. Releases 1.1 and 1.2 had the same rule and
command line, so their sessions ran with four threads too. Commit c83106b, after the release, makes
those settings override the command line; ``make checks-a2`` with the same command line then ran
its 11 sessions on release-4's build with three threads and gave the same figures.

Verdicts
--------

Revision A passes the release bars at every level with nothing open::

    SIGNOFF PASS vxp_bank-a2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vxp_keysort-a2: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS kopje_vxp-a2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL vxp_bank-revb (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL vxp_keysort-revb (not signed off): 27 passed; failed: frozen, goals; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL kopje_vxp-revb (not signed off): 28 passed; failed: frozen, levels, goals; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL vxp_bank-revc (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vxp_keysort-revc: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL kopje_vxp-revc (not signed off): 28 passed; failed: frozen, levels, goals; not applicable: antenna, rebuilt, faults

Two causes account for every failure, and both are the 'tool:' rows of ``signoff/pending``:

- The levels that the ECOs leave unchanged (every level of B2, C2's bank and top) have a final
  layout equal to A2's, byte for byte. The frozen check stops on such a layout ("frozen.start is
  the final layout itself"), and the changed-cell goal then has no figure. With ``--release`` a
  pending row no longer turns that into an open item. ``make check-frozen-revb`` and ``-revc``
  stand in and found no cell changed (below).
- Each top of B2 and C2 reads those verdicts in ``levels``.

C2's key-and-sort partition, the only level that an ECO changed, passes, its frozen check included
(7 of 7 items) with 0.11% changed cells against the 4% goal. ``record`` passed in all nine runs: no
figure was missing from ``runs/signoff.csv``, which the release-3 tops of B1 and C1 had failed.
Every check other than frozen, goals and levels passed at every level. These are the verdicts that
the runs signoff-7 to signoff-10 gave without the release bars, PASS for OPEN.

Figures
-------

Timing, drop and power are the sign-off's own in run release-4: setup at SS, hold at FF, static
drop on each rail, power of the workload run at SS. The changed instances come from the sign-off's
frozen check at C2's key-and-sort partition (its goal counts the 12,767 logic cells of the netlist)
and from ``make check-frozen-revb`` and ``-revc`` elsewhere, and the SLVT share from the level
checks of ``make checks-a2``, ``-revb`` and ``-revc``, fill and taps left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Setup (ps)
     - Hold (ps)
     - Changed instances
     - SLVT
     - Drop VDD / VSS
     - Power (mW)
   * - ``vxp_bank``
     - A2
     - +191.6
     - +14.4
     - new layout
     - 1.0%
     - 0.23% / 0.33%
     - 14.10
   * - ``vxp_keysort``
     - A2
     - +105.2
     - +10.3
     - new layout
     - 2.1%
     - 0.41% / 0.23%
     - 3.09
   * - ``kopje_vxp``
     - A2
     - +240.4
     - +10.4
     - new layout
     - 3.3% (block 1.9%)
     - 0.34% / 0.32%
     - 63.11
   * - ``vxp_bank``
     - B2
     - +152.4
     - +14.4
     - 0 of 7,065 (0.00%)
     - 1.0%
     - 0.24% / 0.35%
     - 14.23
   * - ``vxp_keysort``
     - B2
     - +66.0
     - +10.3
     - 0 of 16,882 (0.00%)
     - 2.1%
     - 0.42% / 0.24%
     - 3.20
   * - ``kopje_vxp``
     - B2
     - +218.9
     - +10.4
     - 0 of 16,586 (0.00%)
     - 3.3% (block 1.9%)
     - 0.36% / 0.34%
     - 63.84
   * - ``vxp_bank``
     - C2
     - +100.0
     - +14.4
     - 0 of 7,065 (0.00%)
     - 1.0%
     - 0.25% / 0.37%
     - 14.42
   * - ``vxp_keysort``
     - C2
     - +17.8
     - +9.6
     - 14 threshold swaps (0.11% by the sign-off's goal)
     - 2.2%
     - 0.45% / 0.25%
     - 3.36
   * - ``kopje_vxp``
     - C2
     - +167.1
     - +10.4
     - 0 of 16,586 (0.00%)
     - 3.3% (block 1.9%)
     - 0.37% / 0.35%
     - 64.94

Every figure equals the one that runs signoff-7 to signoff-10 recorded at commit b060781, so the
clean build reproduced the layouts' timing, drop and power. The release bars of the function checks
passed at every level: all mutants 100%, control mutants 75% (15 of 20) in the bank, 95% in the
key-and-sort partition and 100% at the top, lines 100% in the partitions and 99.85% at the top, and
every gate-level run passing. Every revision's sign-off read the RTL with the two FIFO assertions
patched (``eco/rtl/``).

Own checks
----------

Every own check that ``make signoff`` runs passed on A2, B2 and C2:

- The scan flush passed all 16 chains of the final netlists at the top (2 in the bank, 4 in the
  key-and-sort partition) in each revision, 66 chain runs in all.
- Flat timing across the hierarchy met setup and hold in both modes at SS and FF. Func setup at SS
  and hold at FF: +88.5 and +11.0 ps (A2), +49.3 and +11.0 ps (B2), +10.1 and +10.1 ps (C2). Shift
  setup at SS: +757.0, +717.8 and +665.4 ps.
- The level checks passed 10 of 10 in each revision, the four-state reset run ended with ``RESET X
  PASS`` in each, and the exception coverage passed in both modes at SS and FF.
- ``make check-pins`` found every signal pin of every A2 level equal to its list in ``flow/pins/``
  (270, 179 and 440 pins).
- The frozen comparisons of the levels that the sign-off cannot judge found no cell changed (0 of
  7,065 in the bank, 0 of 16,882 in the key-and-sort partition, 0 of 16,586 at the top), with pins
  and outline kept.

``make handoff`` then ran on the same build folder (3 minutes, exit status 0): the views of A2, B2
and C2 were written and read back, the standalone SDC gave the same worst slack in all 36 sessions,
the top's models agreed with flat timing within 0.53 ps once the clock arrival is taken out, the
top timed from the partitions' views was within 1.2 ps of flat timing, and the die-shape check
passed on the GDS and LEF of all nine levels.

Not run or not judged
---------------------

- B2 and C2 are not signed off apart from C2's key-and-sort partition, for the causes above. Two
  other start files for the frozen check were tried after the release (runs probe-odb and probe-v,
  ``layout_rev2.rst``); neither gives the check and the goal their figures.
- The frozen RTL keeps its FIFO assertions, which can fire from some random power-up states
  (``eco_revc.rst``); every delivered revision's sign-off reads the patched copy.
- The SRAM has only a typical timing view and no layout, so every figure that involves it is an
  estimate, and it is a black box in DRC and LVS. The sign-off's DRC runs on sampled windows.
- Releases 1.0 to 1.2 were not rebuilt; each is built at its own commit (README).

Release 1.2
===========

Release 1.2 is commit f15e453. It delivers metal revision 1 of the three speed grades: A1, revision
A with its supply straps and supply pins cut back to the die by a metal-only ECO, and B1 and C1, the
timing ECOs of revisions B and C made on A1 (``eco_metal.rst``). Run release-3 built it from a fresh
clone of that commit with an empty build folder and ran::

    make signoff THREADS=4 SIGNOFF_JOBS=8 CHECK_THREADS=3 SIGNOFF_FLAGS=--release

The target built every level of A1, B1 and C1, flushed their scan chains, ran the whole sign-off of
every level of each (sign-off command 1.6d) and then the project's own checks on each. It took
2 hours 39 minutes (13:52 to 16:31), and its largest process held 5.6 GB. ``make`` exited with
status 2: the recipe returns 1 once everything has run, because some runs failed.

Verdicts
--------

Only C1's key-and-sort partition is signed off::

    SIGNOFF FAIL vxp_bank-a1 (not signed off): 28 passed; failed: frozen, goals
    SIGNOFF FAIL vxp_keysort-a1 (not signed off): 27 passed; failed: frozen, goals
    SIGNOFF FAIL kopje_vxp-a1 (not signed off): 30 passed; failed: levels
    SIGNOFF FAIL vxp_bank-revb (not signed off): 28 passed; failed: frozen, goals
    SIGNOFF FAIL vxp_keysort-revb (not signed off): 27 passed; failed: frozen, goals
    SIGNOFF FAIL kopje_vxp-revb (not signed off): 29 passed; failed: levels, record
    SIGNOFF FAIL vxp_bank-revc (not signed off): 28 passed; failed: frozen, goals
    SIGNOFF PASS vxp_keysort-revc: 29 passed
    SIGNOFF FAIL kopje_vxp-revc (not signed off): 29 passed; failed: levels, record

Three causes account for every failure:

- The partitions that no ECO changes (both in A1 and B1, the bank in C1) have a final layout equal to
  revision A's, byte for byte. The frozen check stops on such a layout ("frozen.start is the final
  layout itself"), and the changed-cell goal then has no figure. These are the 'tool:' rows of
  ``signoff/pending``; ``make check-frozen-a1``, ``-revb`` and ``-revc`` stand in and find no cell
  changed.
- Each top reads those verdicts in ``levels``.
- The tops of B1 and C1 failed ``record`` on one figure: ``changed_cells_pct`` was not in
  ``runs/signoff.csv``. The frozen check now judges those tops, since their layout differs from
  revision A's in the M7 straps, so the share is measured there for the first time, and the record
  was not renewed before the release. Commit 6c2df8a adds it from run signoff-6 (``--only
  frozen,size,goals --record`` on both tops). A whole run of B1's top at commit 6c2df8a then passed
  the record's ``listed`` and ``changed_cells_pct`` items; it failed the record's power item
  (3.81 mW against 64.00 mW), because the partitions' reports, from which the top adds their power,
  were not in its build folder.

The tops pass their own frozen check (nine kept items in A1, seven in B1 and C1, 0 changes each)
and their goals: no cell changed, and in A1 two nets rerouted, VDD and VSS. Every other check
passed at every level.

Figures
-------

Timing, drop and power are the sign-off's own: setup at SS, hold at FF, static drop on the worse
rail, power of the workload run at SS.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Setup (ps)
     - Hold (ps)
     - Changed instances
     - SLVT
     - Drop VDD / VSS
     - Power (mW)
   * - ``vxp_bank``
     - A1
     - +144.5
     - +12.3
     - 0 of 7,180
     - 0.4%
     - 0.29% / 0.31%
     - 14.13
   * - ``vxp_keysort``
     - A1
     - +89.7
     - +12.1
     - 0 of 16,873
     - 2.2%
     - 0.25% / 0.23%
     - 3.04
   * - ``kopje_vxp``
     - A1
     - +207.6
     - +9.9
     - 0
     - 2.9% (block 1.6%)
     - 1.37% / 0.36%
     - 63.27
   * - ``vxp_bank``
     - B1
     - +105.3
     - +12.3
     - 0 of 7,180
     - 0.4%
     - 0.30% / 0.32%
     - 14.26
   * - ``vxp_keysort``
     - B1
     - +50.5
     - +12.1
     - 0 of 16,873
     - 2.2%
     - 0.26% / 0.24%
     - 3.14
   * - ``kopje_vxp``
     - B1
     - +173.1
     - +9.9
     - 0 (0.00%)
     - 2.9% (block 1.6%)
     - 1.41% / 0.37%
     - 64.00
   * - ``vxp_bank``
     - C1
     - +52.9
     - +12.3
     - 0 of 7,180
     - 0.4%
     - 0.32% / 0.34%
     - 14.46
   * - ``vxp_keysort``
     - C1
     - +16.3
     - +11.1
     - 51 (0.30%; the sign-off's goal 0.40%)
     - 2.5%
     - 0.27% / 0.25%
     - 3.30
   * - ``kopje_vxp``
     - C1
     - +120.7
     - +9.9
     - 0 (0.00%)
     - 2.9% (block 1.7%)
     - 1.47% / 0.39%
     - 65.12

These equal the figures of revisions A, B and C in run release-2, since the metal-only ECO changed
no cell and no signal wire. The changed instances of the partitions come from ``make
check-frozen-a1``, ``-revb`` and ``-revc``, the others from the sign-off's frozen check, and the
SLVT share from ``make checks-a1``, ``-revb`` and ``-revc``. The release bars of the function
checks gave the same results as in release 1.1 at every level: all mutants 30 of 30, control
mutants 15 of 20 in the bank, 19 of 20 in the key-and-sort partition and 20 of 20 at the top, lines
100% in the partitions and 99.9% at the top, and every gate-level run passing. Every revision's
sign-off read the RTL with the two FIFO assertions patched (``eco/rtl/``).

Own checks
----------

Every own check that ``make signoff`` runs passed on A1, B1 and C1:

- The scan flush passed all 16 chains of the final netlists at the top (2 in the bank, 4 in the
  key-and-sort partition) in each revision, 66 chain runs in all.
- Flat timing across the hierarchy met setup and hold in both modes at SS and FF. Func setup at SS
  and hold at FF: +74.4 and +9.7 ps (A1), +35.2 and +9.7 ps (B1), +9.5 and +9.7 ps (C1). Shift setup
  at SS: +845.5, +806.3 and +753.9 ps.
- The level checks passed 10 of 10 in each revision, the four-state reset run ended with ``RESET X
  PASS`` in each, and the exception coverage passed in both modes at SS and FF.
- The frozen comparisons of the partitions that the sign-off cannot judge found no cell changed
  (0 of 7,180 in the bank, 0 of 16,873 in the key-and-sort partition), with pins and outline kept.

Not run or not judged
---------------------

- Only C1's key-and-sort partition is signed off; the other levels are not, for the causes above.
- The die-shape check of the hand-off (``make handoff-check-die-shapes``, run handoff-3) fails on
  every level: the outer rails, their via stacks and the standard cells' own drawing still stand
  up to 23 nm past the north and south edges. ``make signoff`` does not run it.
- The unfixed revision A is not judged by ``make signoff`` any more. Its record is release 1.1
  (commit 39d42c8, run release-2).
- The frozen RTL keeps its FIFO assertions, which can fire from some random power-up states
  (``eco_revc.rst``); every delivered revision's sign-off reads the patched copy.
- The SRAM has only a typical timing view and no layout, so every figure that involves it is an
  estimate, and it is a black box in DRC and LVS. The sign-off's DRC runs on sampled windows.

Release 1.1
===========

Release 1.1 is commit 39d42c8. It adds revision C (1.125 GHz, a 0.8888 ns clock) beside revisions
A and B. Run release-2 built it from a fresh clone of that commit with an empty build folder and ran
the whole sign-off of every level of the three revisions with the release bars, then the project's
own checks on each revision, after the scan flush of each revision's final netlists::

    make signoff THREADS=4 SIGNOFF_JOBS=8 CHECK_THREADS=3 SIGNOFF_FLAGS=--release

``SIGNOFF_FLAGS`` passes ``--release`` to each of the nine runs: ``signoff run signoff/LEVEL.toml``
(revision A), ``signoff/LEVEL.revb.toml`` (revision B) and ``signoff/LEVEL.revc.toml`` (revision C),
one at a time with eight jobs, where release 1.0 ran four. The sign-off command was version 1.6d.
The layout of the three revisions and the scan flushes took ten minutes, and the whole target 2 hours
25 minutes (08:37 to 11:02 UTC); the most memory in use at once, sampled every 20 s, was 12.5 GB.

``make signoff`` ended with ``make: *** [Makefile:187: signoff] Error 1`` and exit status 2. The
target's recipe runs every level and check, and returns 1 if any run failed; make then exits with 2.
With ``--release`` a row of the pending list no longer turns a failing check into an open item, so
every run that stops on a 'tool:' row gives SIGNOFF FAIL, and ``make signoff`` with the release
bars fails for as long as such a row stands. Without ``--release`` those runs give SIGNOFF OPEN, and
the target passes if nothing else fails.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Revision A
     - Revision B
     - Revision C
   * - ``vxp_bank``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 28 passed, failed: frozen, goals
     - SIGNOFF FAIL, 28 passed, failed: frozen, goals
   * - ``vxp_keysort``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF FAIL, 27 passed, failed: frozen, goals
     - SIGNOFF PASS, 29 passed
   * - ``kopje_vxp``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 28 passed, failed: frozen, levels, goals
     - SIGNOFF FAIL, 28 passed, failed: frozen, levels, goals

The verdict lines of revision C::

    SIGNOFF FAIL vxp_bank-revc (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vxp_keysort-revc: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL kopje_vxp-revc (not signed off): 28 passed; failed: frozen, levels, goals; not applicable: antenna, rebuilt, faults

Revision A passes the release bars at every level with nothing open, and revision B gives the
verdicts of release 1.0. In revision C the key-and-sort partition, the only level that the ECO
changed, passes. The bank and the top fail only on the frozen check and the changed-cell goal, the
'tool:' rows of an unchanged layout, and the top also on ``levels``, which reads the bank's FAIL and
the key-and-sort partition's PASS. The frozen checks stop with "frozen.start is the final layout
itself"; ``make check-frozen-revb`` and ``make check-frozen-revc`` stand in.

Figures
-------

Timing is the sign-off's own, from extracted parasitics at SS for setup and at FF for hold. The
changed instances are those of the ECO stage and the project's frozen comparison, against the 4%
that revisions B and C allow; the sign-off's changed-cell goal gave 0.40% for the key-and-sort
partition of revision C, where it counts against the 12,767 logic cells of its netlist. The SLVT
share is the project's level check, fill and taps left out. The drop is the larger of the two
rails.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Setup (ps)
     - Hold (ps)
     - Changed instances
     - SLVT share
     - IR drop
     - Power (mW)
   * - ``vxp_bank``
     - A
     - +144.5
     - +12.3
     - not an ECO
     - 0.4%
     - 0.31%
     - 14.13
   * - ``vxp_keysort``
     - A
     - +89.7
     - +12.1
     - not an ECO
     - 2.2%
     - 0.25%
     - 3.04
   * - ``kopje_vxp``
     - A
     - +207.6
     - +9.9
     - not an ECO
     - 2.9% (1.6% of the block)
     - 1.37%
     - 63.27
   * - ``vxp_bank``
     - B
     - +105.3
     - +12.3
     - 0 of 7,180 (0.00%)
     - 0.4%
     - 0.32%
     - 14.26
   * - ``vxp_keysort``
     - B
     - +50.5
     - +12.1
     - 0 of 16,873 (0.00%)
     - 2.2%
     - 0.26%
     - 3.14
   * - ``kopje_vxp``
     - B
     - +173.1
     - +9.9
     - 0 of 17,287 (0.00%)
     - 2.9% (1.6% of the block)
     - 1.41%
     - 64.00
   * - ``vxp_bank``
     - C
     - +52.9
     - +12.3
     - 0 of 7,180 (0.00%)
     - 0.4%
     - 0.34%
     - 14.46
   * - ``vxp_keysort``
     - C
     - +16.3
     - +11.1
     - 51 of 16,873 (0.30%): 48 threshold swaps, 3 hold buffers
     - 2.5%
     - 0.27%
     - 3.30
   * - ``kopje_vxp``
     - C
     - +120.7
     - +9.9
     - 0 of 17,287 (0.00%)
     - 2.9% (1.7% of the block)
     - 1.47%
     - 65.12

The figures of revisions A and B equal those of run release-1, and those of revision C equal run
signoff-4's; the record check against ``runs/signoff.csv`` passed at every level of the three
revisions. The top's VDD drop in revision C, 1.47%, is 0.03% under its limit of 1.5%.

Release bars of the function checks in revision C, from the main bench alone: all mutants 30 of 30
at every level, and control mutants 15 of 20 in the bank, 19 of 20 in the key-and-sort partition and
20 of 20 at the top, as in revisions A and B; lines 100% in the partitions and 99.9% at the top. The
patched assertions add four lines to the partitions' count. The gate-level check passed all 24 runs
at every level of the three revisions.

Own checks
----------

Every own check that ``make signoff`` runs passed on the three revisions:

- The scan flush passed all 16 chains of the final netlists at the top (2 in the bank, 4 in the
  key-and-sort partition) in each revision.
- Flat timing across the hierarchy met setup and hold in both modes at SS and FF. Func setup at SS
  and hold at FF: +74.4 and +9.7 ps (A), +35.2 and +9.7 ps (B), +9.5 and +9.7 ps (C). Shift setup
  at SS: +845.5, +806.3 and +753.9 ps, hold +9.7 ps in each. The worst risk class at SS is the sort
  network in each revision.
- The level checks passed 10 of 10 in each revision, the four-state reset run ended with ``RESET X
  PASS`` in each, and the exception coverage passed in both modes at SS and FF.
- ``make check-frozen-revb`` found no cell changed at any level, and ``make check-frozen-revc`` 48
  resized and 3 added in the key-and-sort partition (0.30%) and none elsewhere, with pins and
  outline kept:

      eco_frozen: 16873 cells at the start, fill and taps aside; kept 16825, resized 48, moved 0, removed 0, added 3; 0.30% changed

Not run or not judged
---------------------

- Revision B, and revision C's bank and top, are not signed off by the command, because its frozen
  check cannot judge an unchanged layout. Every limit that the sign-off judges passes there.
- Revision C's sign-off reads a copy of the RTL whose two FIFO assertions are patched
  (``eco/revc/``); revisions A and B read the frozen RTL, whose assertions can fire from some random
  power-up states (``eco_revc.rst``).
- The SRAM has only a typical timing view and no layout, so every figure that involves it is an
  estimate, and it is a black box in DRC and LVS. The sign-off's DRC runs on sampled windows.
- The key-and-sort and bank partition benches are extra benches, which the release bars leave out.

Release 1.0
===========

Release 1.0 is commit 359a7ac. Run release-1 built it from a fresh clone of that commit with an
empty build folder and ran the whole sign-off of every level of both revisions with the release
bars, then the scan flush of both revisions' final netlists and the project's own checks::

    make signoff THREADS=4 SIGNOFF_JOBS=4 CHECK_THREADS=3 SIGNOFF_FLAGS=--release

``SIGNOFF_FLAGS`` passes ``--release`` to each of the six runs, so each is
``signoff run signoff/LEVEL.toml --release`` (revision A) or
``signoff run signoff/LEVEL.revb.toml --release`` (revision B), one at a time with four jobs. The
sign-off command was version 1.6d. The layout of both revisions took under ten minutes and the
whole target 100 minutes.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Revision A
     - Revision B
   * - ``vxp_bank``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF FAIL, 28 passed, failed: frozen, goals
   * - ``vxp_keysort``
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF FAIL, 27 passed, failed: frozen, goals
   * - ``kopje_vxp``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF FAIL, 28 passed, failed: frozen, levels, goals

The verdict lines of revision A::

    SIGNOFF PASS vxp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vxp_keysort: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS kopje_vxp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Revision A passes the release bars at every level with nothing open. The pending list holds only
revision B's rows.

The verdict lines of revision B, with the two failing checks of the bank::

    ERROR frozen       0 of 1 items passed, 4 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        3 of 4 items passed, 0 s
            error changed_cells_pct: this run measured no figure cells_added; ... [open: tool: ...]
    SIGNOFF FAIL vxp_bank-revb (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL vxp_keysort-revb (not signed off): 27 passed; failed: frozen, goals; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL kopje_vxp-revb (not signed off): 28 passed; failed: frozen, levels, goals; not applicable: antenna, rebuilt, faults

The top's ``levels`` check fails only because it reads the partitions' revision B verdicts::

    vxp_bank: build/signoff/vxp_bank-revb/report.json says FAIL
    vxp_keysort: build/signoff/vxp_keysort-revb/report.json says FAIL

With ``--release`` a row of the pending list no longer turns a failure into an open item, so
revision B's two tool rows give SIGNOFF FAIL where run signoff-3 gave SIGNOFF OPEN. No other check
fails in revision B. Its timing ECO changed no instance, so every final DEF equals its start byte
for byte, the frozen check stops on that, and the goal on the share of changed cells has no figure
from it. ``make check-frozen-revb`` stands in and finds no cell changed at any level.

Figures
-------

Timing is the sign-off's own, from extracted parasitics at SS for setup and at FF for hold. The
changed instances are those of the timing ECO, against the 4% that revision B allows. The SLVT
share is the project's level check, fill and taps left out. The drop is the larger of the two
rails.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Setup (ps)
     - Hold (ps)
     - Changed instances
     - SLVT share
     - IR drop
     - Power (mW)
   * - ``vxp_bank``
     - A
     - +144.5
     - +12.3
     - not an ECO
     - 0.4%
     - 0.31%
     - 14.13
   * - ``vxp_keysort``
     - A
     - +89.7
     - +12.1
     - not an ECO
     - 2.2%
     - 0.25%
     - 3.04
   * - ``kopje_vxp``
     - A
     - +207.6
     - +9.9
     - not an ECO
     - 2.9% (1.6% of the block)
     - 1.37%
     - 63.27
   * - ``vxp_bank``
     - B
     - +105.3
     - +12.3
     - 0 of 7,180 (0.00%)
     - 0.4%
     - 0.32%
     - 14.26
   * - ``vxp_keysort``
     - B
     - +50.5
     - +12.1
     - 0 of 16,873 (0.00%)
     - 2.2%
     - 0.26%
     - 3.14
   * - ``kopje_vxp``
     - B
     - +173.1
     - +9.9
     - 0 of 17,287 (0.00%)
     - 2.9% (1.6% of the block)
     - 1.41%
     - 64.00

The figures equal those of run signoff-3, as the record check against ``runs/signoff.csv`` also
found at every level of revision A.

Release bars of the function checks at revision A, from the main bench alone (an extra bench does
not count at a release):

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``vxp_bank``
     - 188 of 188
     - 64 of 64
     - 30 of 30
     - 15 of 20
   * - ``vxp_keysort``
     - 176 of 176
     - 74 of 74
     - 30 of 30
     - 19 of 20
   * - ``kopje_vxp``
     - 668 of 669
     - 249 of 250
     - 30 of 30
     - 20 of 20

The bars are 90% of lines and of branches, 85% of all mutants and 70% of the control mutants. The
gate-level check passed every run of the bench on the synthesized and final netlists of each level
from three random starts and from all ones.

Own checks
----------

Every own check that ``make signoff`` runs passed on both revisions:

- The scan flush passed all 16 chains of the final netlists at the top (2 in the bank, 4 in the
  key-and-sort partition), in both revisions.
- Flat timing across the hierarchy met setup and hold in both modes at SS and FF. Revision A: func
  setup +74.4 ps at SS, hold +9.7 ps at FF; shift setup +845.5 ps, hold +9.7 ps. Revision B: func
  setup +35.2 ps, hold +9.7 ps; shift setup +806.3 ps, hold +9.7 ps. The worst risk class at SS is
  the sort network in both (+74.4 and +35.2 ps).
- The level checks passed 10 of 10 in both revisions, the four-state reset run ended with
  ``RESET X PASS``, and the exception coverage passed in both modes at SS and FF.
- ``make check-frozen-revb`` found no cell resized, moved, removed or added at any level, and the
  pins and outline kept. The top's lines::

      eco_frozen: 17287 cells at the start, fill and taps aside; kept 17287, resized 0, moved 0, removed 0, added 0; 0.00% changed
      eco_frozen: pass, pins, outline and every start cell kept apart from the counted changes

``make`` ended with an error, because the three revision B runs failed with the release bars, as
above. No other target failed. The exit status itself was not written down in run release-1. The
target's recipe runs every level and check and then returns 1 if any of them failed; make reports
that as ``Error 1`` and itself exits with status 2, as run release-2 of release 1.1 shows.

Not run or not judged
---------------------

- Revision B is not signed off by the command, because its frozen check cannot judge an unchanged
  layout. Every limit that the sign-off judges passes in revision B.
- The SRAM has only a typical timing view and no layout, so every figure that involves it is an
  estimate, and it is a black box in DRC and LVS. The sign-off's DRC runs on sampled windows.
- The key-and-sort and bank partition benches are extra benches, which the release bars leave out.
  Their draws are in the mutation record.
