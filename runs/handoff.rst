Hand-off views of the top
=========================

Run handoff-1 is ``make handoff`` at commit eff44db, on the final layouts of both revisions from
run signoff-3. It rebuilt no layout stage; the top's views had been deleted first and were written
afresh. It wrote the top's LEF and its SS and FF models for both
revisions, wrote the standalone SDC of every level, mode and corner, and then ran ``make
handoff-check``, which passed. The hand-off sessions ran on three threads (``CHECK_THREADS``). The
tables are in the hand-off views section of the integration notes.

Before the run, ``make -n handoff`` listed every stage from synthesis on. The synthesized
netlists carried older dates than the checked-out RTL, and synthesis is redone by date. Every
stage stamp still matched its inputs by content, so the netlists were touched and nothing else was
redone. The stamps also hold the layout command line with its thread count, so a run with another
``THREADS`` would redo every stage. The hand-off sessions therefore take ``CHECK_THREADS`` through
variables that the layout stages do not inherit.

Standalone SDC
--------------

The timer writes the helper's reference registers back as ``-reference_pin``, so each port delay
is rewritten as a number in the same session before the file is written. A first version added
only the register's clock arrival. The timer also credits an output path with the clock path
pessimism that its launching register shares with the reference register, and a number carries no
such credit, so the bank's worst setup slack fell. The credit of each port's worst path now goes
into its number.

.. list-table:: ``vxp_bank``, func, SS (ps)
   :header-rows: 1

   * - Figure
     - Project constraints
     - Arrival only
     - Arrival and pessimism credit
   * - setup WNS
     - +138.83
     - +130.89
     - +138.83
   * - ``drn_valid``, setup
     - +189.54
     - +172.31
     - +189.54

The check was seen to fail on three bad inputs, each a copy of a written file read back with
``STEP=read`` by ``scripts/handoff_sdc.tcl``:

- ``source /opt/signoff/sdc.tcl`` put before the top's func SS file: it stopped before timing,
  with "still uses the helper".
- The top's ``vx_tready`` max input delay at func SS set to 800.0 ps from 772.8 ps: the worst
  slack of the whole top did not move, but ``vx_tready`` fell by 27.19 ps, and the check stopped on
  2 figures (the port and its group).
- The bank's ``seq_ready`` min output delay at func FF set to -100.0 ps from -92.28 ps: the check
  stopped on the port's hold figure.

Models and LEF
--------------

The first comparison of the top's models with flat timing left a rest of +25.2 ps at the voxel
outputs and +39.1 ps at the register outputs for setup at SS, and +11.8 ps for hold at FF, while
the inputs stayed within 1.5 ps. The model's clock-to-output delay of ``vx_tvalid`` was 517.5 ps
against 543.2 ps flat, which is the flat path divided by the late derate of 1.05. The clock-to-output
arcs are written without the derates and the setup and hold arcs with them. Taking the global
derates of the top's constraints into the slot brought every rest within 1.6 ps.

.. list-table:: Rest after the clock arrival, revision A (ps)
   :header-rows: 1

   * - Port group
     - Setup at SS, without / with derates
     - Hold at FF, without / with derates
   * - ``pt_tready``
     - +24.71 / -1.19
     - +13.22 / +0.50
   * - ``vx_`` outputs
     - +25.17 / -1.54
     - +11.81 / +0.67
   * - ``reg_`` outputs
     - +39.10 / -0.93
     - +8.31 / +0.11
   * - ``pt_`` inputs
     - +1.48 / +0.63
     - -0.52 / -0.94

The LEF check failed on a copy of the top's LEF with ``pt_tdata[0]`` moved off the north edge and
an M8 obstruction added: it listed the pin's edge, the stream pin order and the blocked routing
levels, three checks in all. The placer's own legality check passed an instance moved 7 and 5
database units off the site grid, so the script now checks the grid itself, and it failed that
placement. The model check stopped on a flat figures file without the port group figures.

What was not run or checked
---------------------------

- The LEF was read by the placer only. No router reached the block's pins in the scratch
  floorplan, and no SoC grid was connected to its supply pins.
- The models were read in a slot with ideal wires. No SoC timing with the block's clock tree path
  balanced was run.
- The model writer leaves out the ``-to`` exceptions, so the ``scan_out`` bound is missing from
  the models. That was read from its warning and not timed.
- The top's supply pins keep small shapes on M1, M2 and M6 at the east and west edges, and its M7
  straps stand 9 nm past the north and south edges. Both are as the layout has them, and neither
  was tried in an SoC floorplan.
- The comparisons use the project's own timing of the final layouts, not a sign-off run.

Revision C (run handoff-2)
--------------------------

Run handoff-2 is ``make handoff HANDOFF_REVISIONS=C THREADS=4 CHECK_THREADS=3`` at commit 41bccf5,
on revision C's final layouts of run eco-revc-1. It wrote the top's LEF and SS and FF models of
revision C from the top's layout and the partitions' revision C views, each corner in a session of
its own, wrote the standalone SDC of every level, mode and corner, and ran ``make handoff-check``,
which passed. Revisions A and B were not written again, though their flat timing and parasitics
were run again as part of the target.

The standalone SDC gave the same worst slack as the project's constraints in all 12 sessions of
revision C, to 0.01 ps, with 890 figures compared at the top in each. The LEF read back as a block
of 362.880 x 192.510 um with 442 pins (330 on the north edge, 110 on the west edge) and placed on
the site grid. The models differ from flat timing by the clock arrival of each port group (92 to
332 ps) and by at most 1.54 ps besides. The top from the partitions' views read +336.7 ps setup at SS
across the partitions' edges (flat +336.1 ps) and +37.4 ps hold at FF (flat +36.9 ps). The tables
are in the integration notes.

A1, B1 and C1 (run handoff-3)
-----------------------------

Run handoff-3 is ``make handoff THREADS=4 CHECK_THREADS=3`` at commit f15e453, on the layouts of
run metal-1: A1, and revisions B and C made on it (B1 and C1). It wrote the views of every level of
the three into ``build/handoff/revA1/``, ``revB1/`` and ``revC1/``, the top's LEF and SS and FF
models from the top's layout and the partitions' views of the same revision, each corner in a
session of its own, and the standalone SDC of every level, mode and corner. It took 15 minutes and
ended with exit status 2, on the die-shape check below.

The read-back passed apart from that check:

- The standalone SDC gave the same worst slack as the project's constraints in all 36 sessions, to
  0.01 ps, with 358, 540 and 890 figures compared in each session of the bank, the key-and-sort
  partition and the top.
- Each revision's top LEF read back as a block of 362.880 x 192.510 um with 442 pins (330 on the
  north edge, 110 on the west edge), ``VDD`` and ``VSS`` with 34 shapes each on M7, and placed on the
  site grid.
- The top's models differ from flat timing by the clock arrival of each port group (92 to 332 ps)
  and by at most 1.54 ps besides, in each revision.
- The top timed from the partitions' views read setup across the partitions' edges at SS of
  +428.3, +389.1 and +336.7 ps (flat +427.7, +388.5 and +336.1 ps) for A1, B1 and C1, and hold at
  FF of +37.4 ps in each (flat +36.9 ps).

The die-shape check (``make handoff-check-die-shapes``) failed on every level of the three
revisions, as it does on revision A's views. In the top's LEF the 68 M7 pin shapes now end on the
die edges, but the outer rails, their V1 cuts and via stacks, and the standard cells' own drawing
still stand up to 23 nm past the north and south edges (``eco_metal.rst``)::

    die-shapes: build/handoff/revA1/kopje_vxp/kopje_vxp.gds: 443857 shapes in its cells, 45499 placed shapes outside the die (362.880 x 192.510 um)
    die-shapes: build/handoff/revA1/kopje_vxp/kopje_vxp.lef: 11803 shapes, 10928 outside the macro's 362.880 x 192.510 um

The target ran that check before timing the top from the partitions' views, so its failure stopped
those six sessions. They were run afterwards by hand with the target's commands, on the same
views, and gave the figures above; commit 4213439 puts the check last.

A2, B2 and C2 (run handoff-4)
-----------------------------

Run handoff-4 is ``make handoff THREADS=4 CHECK_THREADS=3`` at commit b060781, on the layouts of
runs layout2-2 (A2) and the timing ECOs made on it (B2 and C2, ``layout_rev2.rst``). It wrote the
views of every level of the three into ``build/handoff/revA2/``, ``revB2/`` and ``revC2/``, the top's
LEF and SS and FF models from the top's layout and the partitions' views of the same revision, each
corner in a session of its own, and the standalone SDC of every level, mode and corner, then read
them back. It took 7 minutes and ended with exit status 0.

- The standalone SDC gave the same worst slack as the project's constraints in all 36 sessions, to
  0.01 ps, with 358, 540 and 890 figures compared in each session of the bank, the key-and-sort
  partition and the top.
- Each revision's top LEF read back as a block of 362.880 x 192.510 um with 442 pins (330 on the
  north edge, 110 on the west edge), ``VDD`` and ``VSS`` with 34 shapes each on M7, and placed on the
  site grid.
- The top's models differ from flat timing by the clock arrival of each port group (89 to 344 ps)
  and by at most 0.53 ps besides, in each revision.
- The top timed from the partitions' views read setup across the partitions' edges at SS of
  +439.1, +399.9 and +347.5 ps (flat +437.9, +398.7 and +346.3 ps) for A2, B2 and C2, and hold at
  FF of +38.5 ps in each (flat +37.4 ps).
- The die-shape check passed on every level of the three revisions, GDS and LEF::

    die-shapes: build/handoff/revA2/kopje_vxp/kopje_vxp.gds: 441176 shapes in its cells, 0 placed shapes outside the die (362.880 x 192.510 um)
    die-shapes: build/handoff/revA2/kopje_vxp/kopje_vxp.lef: 875 shapes, 0 outside the macro's 362.880 x 192.510 um

The top's M7 supply straps and their pin shapes run from y 0.261 to 192.249 um in every revision.

A3, B3 and C3 (run handoff-5)
-----------------------------

Run handoff-5 is ``make handoff THREADS=4 CHECK_THREADS=3`` on the layouts of run power-8 (the stage
of commit 54bb56e), in the working build that runs signoff-11 to signoff-13 signed off. It wrote the
views of A3, B3 and C3, which the hand-off now delivers by default, and read them back in 5 min 14
s. It passed:

- The standalone SDC gave the same worst slack as the project's constraints in every figure of
  every level, mode and corner (216 figures, difference 0.0 ps).
- Each revision's top LEF read back as a block of 362.880 x 192.510 um with 442 pins, placed and
  wired in a scratch floorplan. Its obstructions now include the RVT implant layers.
- The top's models differ from flat timing by the clock arrival of each port group and by at most
  0.74 ps besides (``reg_outputs`` setup at SS in A3).
- The top timed from the partitions' views read setup across the partitions' edges at SS of
  +290.3, +246.5 and +205.1 ps (flat +289.2, +245.3 and +204.0 ps), and hold at FF of +43.3, +43.8
  and +43.4 ps (flat 1.2 ps less).
- The die-shape check passed on every level of the three revisions, GDS and LEF::

    die-shapes: build/handoff/revA3/kopje_vxp/kopje_vxp.gds: 452719 shapes in its cells, 0 placed shapes outside the die (362.880 x 192.510 um)
    die-shapes: build/handoff/revA3/kopje_vxp/kopje_vxp.lef: 877 shapes, 0 outside the macro's 362.880 x 192.510 um

``make check-pins`` passed on A2, A3, B3 and C3 in the same build.

A3, B3 and C3 of release 1.4 (run handoff-6)
--------------------------------------------

Run handoff-6 is ``make handoff THREADS=4`` on the build folder of the release run release-5 (commit
7df4b16), right after ``make signoff`` had ended, on the layouts of the power stage of run power-9.
It wrote the views of A3, B3 and C3 and read them back in 5 min 34 s, exit status 0. It passed:

- The standalone SDC gave the same worst slack as the project's constraints in every figure of
  every level, mode and corner (216 figures, difference 0.0 ps).
- Each revision's top LEF read back as a block of 362.880 x 192.510 um with 442 pins (330 on the
  north edge, 110 on the west edge), placed and wired in a scratch floorplan.
- The top's models differ from flat timing by the clock arrival of each port group and by at most
  0.74 ps besides (``reg_outputs`` setup at SS in A3).
- The top timed from the partitions' views read setup across the partitions' edges at SS of
  +291.2, +250.0 and +205.5 ps (flat +290.0, +248.9 and +204.4 ps), and hold at FF of +43.6, +43.7
  and +43.8 ps (flat 1.2 to 1.3 ps less).
- The die-shape check passed on the GDS and LEF of all nine levels.

``make check-pins`` passed in the same build as part of ``make signoff``.

A4, B4 and C4, the overflow mark (run handoff-7)
------------------------------------------------

Run handoff-7 is ``make handoff THREADS=4`` on the working build at commit 9f6422b, on the layouts
of runs signoff-17 to signoff-22 (``runs/eco_overflow.rst``), with the bank's new view in each
revision and the key-and-sort partition of A3, B3 and C3. It wrote the views of A4, B4 and C4 and
read them back, exit status 0. It passed:

- The standalone SDC gave the same worst slack as the project's constraints in every figure of
  every level, mode and corner (216 figures, difference 0.0 ps).
- Each revision's top LEF read back as a block of 362.880 x 192.510 um with 442 pins (330 on the
  north edge, 110 on the west edge), placed and wired in a scratch floorplan.
- The top's models differ from flat timing by the clock arrival of each port group and by at most
  0.74 ps besides.
- The top timed from the partitions' views read setup across the partitions' edges at SS of
  +290.2, +250.0 and +205.4 ps (flat +289.0, +248.8 and +204.2 ps), and hold at FF of +39.1, +38.3
  and +38.8 ps (flat 1.1 ps less). The worst hold path across an edge is now a new one, from a
  bank's ``slot_overflow`` to a merge level one ``stored_overflow`` (+38.0 ps flat in A4). In A3
  the views read +43.6 ps on the old paths.
- The die-shape check passed on the GDS and LEF of all nine levels.

Release 1.5's build (run handoff-8)
-----------------------------------

Run handoff-8 is ``make handoff THREADS=4`` on the build of run release-7 (``release.rst``), a fresh
clone of commit 4ef4181, after its ``make signoff``. It wrote the top's LEF and models of A4, B4 and
C4 again (they are not part of ``make signoff``), wrote every view and read them back; make ended
without an error. The standalone SDC gave the same worst slack as the project's constraints in all
216 figures (difference 0.0 ps), the top's models differ from flat timing by the clock arrival of
each port group and by at most 0.74 ps besides, each top LEF read back as a block of 362.880 x
192.510 um with 442 pins, and the die-shape check passed on the GDS and LEF of all nine levels.
Each of the 234 view and report text files (LEF, Liberty, SDC, netlist, SPEF, DEF and the model
tables) is byte-identical to that of handoff-7; the logs differ in paths and times.

Release 1.6's build (run handoff-9)
-----------------------------------

Run handoff-9 is ``make handoff THREADS=4 CHECK_THREADS=3`` on the build of run release-9
(``release.rst``), a fresh clone of commit 7d44529, after its ``make signoff``, and make exited with
status 0. It wrote the views of A5, B5 and C5 (GDS, every level's LEF and SS and FF models,
netlist, SPEF and standalone SDC) and read them back. The standalone SDC gave the same worst slack
as the project's constraints in all 216 figures (difference 0.00 ps), the top's models differ from
flat timing by the clock arrival of each port group and by at most 0.70 ps besides, each top LEF
read back with 442 pins (330 on the north edge, 110 on the west), and the die-shape check passed on
the GDS and LEF of all nine levels.
