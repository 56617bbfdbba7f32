Power recovery: A3, B3 and C3
=============================

A3, B3 and C3 are A2, B2 and C2 with their power recovered in place. A scripted stage on each routed
database swaps thresholds (LVT and SLVT to RVT, SLVT to LVT) and gives cells a smaller drive where
every path through the cell keeps its setup margin. No cell moves or goes, and the placement, the
clock trees, the pins and the netlist's function stay those of the start. It is a change of implants
and cell sizes on the placement and routing of A2, B2 and C2, so a base-layer change, not a
metal-only one. The threshold swaps keep every wire. The nets of a downsized cell, whose pins move
inside its old outline, are routed again.

Measurement before the stage (run power-1)
------------------------------------------

Run power-1 read the sign-off's power table of every level of release 1.3 (run release-4, commit
f650001), which the sign-off computed with the workload's activity at SS, and sorted each cell into a
class with ``scripts/cell_slack.tcl`` (``make power-split``). The clock network is traced from each
clock's source port through buffers, inverters and the clock pins of clock gates. Port buffers are
the buffers on a port's net, repair buffers are the hold, rebuffer, load-slew and length buffers of
the layout's repairs, and every other cell without state is combinational logic. The same script
took each cell's worst setup slack at SS over its pins, in func and in shift. The own sum of every
class equals the sign-off's power figure at every level to 0.0001 mW. The tables are written by
``scripts/power_table.py``. The split fails on a cell that has no class and on a partition without
its own sign-off run, and was seen to fail on a slack table cut to its first 1,000 lines
(``power: FAIL 179519 instances of the power table have no class``) and on the top without its
partitions' runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Sign-off power (mW)
     - Leakage (mW)
     - Internal (mW)
     - Switching (mW)
     - Logic leakage (mW)
   * - ``vxp_bank``
     - A2
     - 14.103
     - 0.626
     - 3.016
     - 0.462
     - 0.110
   * - ``vxp_keysort``
     - A2
     - 3.095
     - 0.264
     - 1.954
     - 0.877
     - 0.264
   * - ``kopje_vxp`` (own cells)
     - A2
     - 63.114 (3.607 own)
     - 0.314
     - 2.066
     - 1.227
     - 0.314
   * - ``vxp_bank``
     - B2
     - 14.229
     - 0.626
     - 3.125
     - 0.479
     - 0.110
   * - ``vxp_keysort``
     - B2
     - 3.198
     - 0.264
     - 2.025
     - 0.909
     - 0.264
   * - ``kopje_vxp`` (own cells)
     - B2
     - 63.839 (3.725 own)
     - 0.314
     - 2.140
     - 1.271
     - 0.314
   * - ``vxp_bank``
     - C2
     - 14.420
     - 0.626
     - 3.290
     - 0.504
     - 0.110
   * - ``vxp_keysort``
     - C2
     - 3.356
     - 0.265
     - 2.134
     - 0.957
     - 0.265
   * - ``kopje_vxp`` (own cells)
     - C2
     - 64.943 (3.906 own)
     - 0.314
     - 2.253
     - 1.339
     - 0.314

The bank's leakage holds 0.516 mW of the four SRAMs' Liberty leakage, which the logic's leakage
leaves out. Over the whole block (four banks, the key-and-sort partition and the top's own cells),
the classes take this, in mW at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - A2 leakage
     - A2 dynamic
     - B2 leakage
     - B2 dynamic
     - C2 leakage
     - C2 dynamic
   * - clock buffers and inverters
     - 0.074
     - 2.653
     - 0.074
     - 2.755
     - 0.074
     - 2.912
   * - clock gates
     - 0.019
     - 0.499
     - 0.019
     - 0.518
     - 0.019
     - 0.548
   * - registers
     - 0.430
     - 4.340
     - 0.430
     - 4.496
     - 0.430
     - 4.734
   * - combinational logic
     - 0.239
     - 1.706
     - 0.239
     - 1.765
     - 0.240
     - 1.856
   * - repair buffers
     - 0.200
     - 1.324
     - 0.200
     - 1.370
     - 0.200
     - 1.440
   * - port buffers
     - 0.057
     - 0.252
     - 0.057
     - 0.260
     - 0.057
     - 0.274
   * - SRAMs (Liberty)
     - 2.062
     - 9.259
     - 2.062
     - 9.593
     - 2.062
     - 10.097

.. list-table::
   :header-rows: 1

   * - Layout
     - Block power (mW)
     - Logic power, less 2.5 mW a SRAM (mW)
     - Logic leakage (mW)
     - RVT
     - LVT
     - SLVT
   * - A2
     - 63.11
     - 23.11
     - 1.019
     - 0.0%
     - 98.1%
     - 1.9%
   * - B2
     - 63.84
     - 23.84
     - 1.019
     - 0.0%
     - 98.1%
     - 1.9%
   * - C2
     - 64.94
     - 24.94
     - 1.020
     - 0.0%
     - 98.1%
     - 1.9%

Logic and repair cells by their setup slack at SS, the worse of func and shift:

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Cells
     - At least 25 ps
     - 50 ps
     - 100 ps
     - 200 ps
   * - ``vxp_bank``
     - A2
     - 4,786
     - 4,786
     - 4,786
     - 4,786
     - 4,525
   * - ``vxp_keysort``
     - A2
     - 11,855
     - 11,855
     - 11,855
     - 11,725
     - 7,958
   * - ``kopje_vxp``
     - A2
     - 10,856
     - 10,856
     - 10,856
     - 10,856
     - 10,856
   * - ``vxp_bank``
     - B2
     - 4,786
     - 4,786
     - 4,786
     - 4,786
     - 4,308
   * - ``vxp_keysort``
     - B2
     - 11,855
     - 11,855
     - 11,834
     - 10,079
     - 7,000
   * - ``kopje_vxp``
     - B2
     - 10,856
     - 10,856
     - 10,856
     - 10,856
     - 10,856
   * - ``vxp_bank``
     - C2
     - 4,786
     - 4,786
     - 4,786
     - 4,764
     - 3,751
   * - ``vxp_keysort``
     - C2
     - 11,855
     - 11,478
     - 9,958
     - 8,229
     - 5,968
   * - ``kopje_vxp``
     - C2
     - 10,856
     - 10,856
     - 10,856
     - 10,856
     - 10,674

What the figures allow
~~~~~~~~~~~~~~~~~~~~~~

Almost every logic and repair cell has 50 ps or more to spare, so slack does not limit the stage.
The classes do. The stage may not change registers, clock buffers, clock gates or port buffers, and
those hold 0.580 mW of the A2 block's 1.019 mW of logic leakage (57%), the registers alone 0.430 mW.
The cells it may change hold 0.439 mW. At SS an RVT cell leaks about a seventh of its LVT twin
(BUFx2: 1,547 against 11,123 pW), so swapping all of them removes at most about 0.38 mW, 37% of the
logic's leakage. The target of half the logic's leakage is therefore out of reach of in-place
changes under the stage's rules, at every revision.

The logic power that the targets count (the sign-off's power less 2.5 mW for each SRAM) still holds
the SRAMs' own Liberty power, 11.32 mW of A2's 23.11 mW, which no layout change moves. A 3% cut is
0.69 mW at A2. Beside the leakage, only the dynamic power of combinational logic and repair buffers
(3.03 mW at A2) can move, so the target needs about a tenth of that from smaller drives and the RVT
cells' lower internal energy.

The stage (runs power-2 to power-10)
------------------------------------

``flow/power.tcl`` loads the start's routed database and parasitics with func and shift timed
together at SS and FF (four scenes), and through the clear and preset arcs with the bounds kept for
them, so that every slack it reads covers both modes and the resets' assertion. It ranks the
logic and repair buffers by the worst setup slack through them and tries, most slack first, RVT and
then (for SLVT) LVT; a swap stays if the cell's own worst path keeps the working margin of 20 ps.
It then tries smaller drives of the same function and threshold within the cell's outline, under
the same margin, with every path through the cell's nets at 20 ps or more and the transitions at
its pins under 256 ps, and only in a level whose worst path starts at 20 ps or more. A level that
starts under 20 ps gets threshold swaps alone and keeps every wire and its start's parasitics, so
it works to the stage's margin of 10 ps itself. Drivers of pins over a limit are restored. Then each
path short of the working margin or of 0 ps hold gets its changed cells (on the path or loading its
nets) back one at a time, the cell that adds most delay along the path first, until the path meets
its margin again, in rounds until no path is short. Only then are the downsized cells' nets opened
and routed again incrementally, the gaps filled and the result extracted.
``flow/power_fix.tcl`` times the extracted result, restores in the same way the threshold swaps on
a path short of the stage's 10 ps margin or on the nets of its cells, and writes the final
database, which it stops on if a margin is missed.

The stage reached this form in the runs below, each on the bank first (power-2 to power-8), and then
in two runs at the logic power target that power-8 missed at B3 and C3 (power-9 and power-10):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - What it showed
   * - power-2
     - swaps and downsizing with the layout's own cell set, 15 ps working margin, only func
       timed while changing
     - The bank's sign-off read 9.6 ps (an SRAM read path through a rerouted net, 5.3 ps worse
       than the layout's timer) and failed slew at 249 clock gate SE pins at 0.42 ns: buffers of
       the held scan enable had been downsized, since no timed path passes them.
   * - power-3
     - cells on no timed path left as they are; 20 ps working margin; both modes in one session;
       xp drives allowed
     - The bank passed its whole sign-off. C3's key-and-sort partition, which starts at 10.1 ps on
       the layout's timer, ended at 9.3 ps: the incremental router had moved wires of critical
       nets of high fanout next to the rerouted ones.
   * - power-4
     - downsizing only where every path through the cell's nets keeps 20 ps, and none in a level
       that starts inside the working margin
     - C3's key-and-sort partition with swaps alone read 321 open nets after extraction: the
       incremental router, opened before the swaps, had taken the swapped cells' wires out.
   * - power-5
     - the routes opened only after every master change, for the downsized cells' nets alone
     - Every level but C3's key-and-sort partition met its margins. That one ended at 9.97 ps,
       0.14 ps under its start, on a path of the sort network with no changed cell on it or among
       its nets' loads.
   * - power-6
     - a level with no rerouted net keeps its start's parasitics
     - The same 9.97 ps, so the loss came from the swaps and not from a new extraction: a slower
       RVT driver of a side input raises the transition that a cell of the path passes on.
   * - power-7
     - the fix script restores swapped cells on every net of a short path's cells
     - 61 swaps restored in C3's key-and-sort partition, which ends at 10.1 ps. A3's bank and
       key-and-sort partition passed their whole sign-off. The exception check then failed B3's
       top: the reset bound from ``rst_n`` and ``reg_rst_n`` read -48.2 ps through the clear arcs
       (A3's top +2.1 ps, against +105.6 ps on A2), because the stage's timer, like the layout's,
       leaves those arcs out and had swapped the cells behind the synchronizers.
   * - power-8
     - the stage times through the clear and preset arcs, with the bounds kept for them
     - The tops' reset bound reads +30.1, +31.8 and +32.4 ps in A3, B3 and C3; the partitions, which
       have no clear arc, came out byte for byte as in power-7.
   * - power-9
     - a short path gets its changed cells back one at a time, most delay first, only until it meets
       its margin, in place of every changed cell on and beside it; a level of swaps alone works to
       the stage's margin of 10 ps, since it keeps every wire
     - Far fewer changes undone before routing: 1,378 to 129 in A3's key-and-sort partition, 1,877
       to 207 in B3's, 395 to 27 in C3's bank. C3's key-and-sort partition kept 10,419 swaps
       against 9,939. The sign-off's slack and electrical checks (``--only slack,electrical``)
       passed at all nine levels, setup at SS +11.2 ps at the least (B3's bank). Its power check
       alone (``--only power``) gave block logic power 3.29%, 3.21% and 2.94% under A2, B2 and C2.
   * - power-10
     - downsizing allowed in a level that starts inside the working margin, under the rule on the
       cell's nets alone (C3's key-and-sort partition, not adopted)
     - 3,089 cells downsized and their 6,287 nets routed again; after extraction a path of the sort
       network read 8.9 ps, under the 10 ps margin, with no swap left on it to undo, so the stage
       stopped. On that path the wire of a net of fanout 27 had been routed again (12.87 to 12.98 um),
       the cause seen in power-3. The level keeps swaps alone.

Earlier whole runs
------------------

Runs signoff-11, signoff-12 and signoff-13 signed off the layouts of run power-8 (commit 54bb56e)
with ``--record``: SIGNOFF PASS at all nine levels, with block logic power 3.10%, 2.997% and 2.80%
under A2, B2 and C2. Their figures stand in the runs table. Power-9 changed every layout, and the
figures below are those of the release run.

A3 (run release-5)
------------------

Run release-5 is the release run of release 1.4 (``release.rst``): ``make signoff`` with the release
bars on a clean checkout of commit 7df4b16. A3 passes at all three levels (bank 30 checks,
key-and-sort 28, top 31). The A2 figures come from run release-4. The tables are written by
``scripts/power_table.py --compare`` from the release run's files, with the power split of commit
7212be6, which adds the partitions to a top's power where a run leaves out the levels check; swaps
and downsized cells are the stage's own counts, and the frozen check's counts are the sign-off's.
The release build's DEF, netlist and parasitics of every A3, B3 and C3 level equal those of power-9
byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vxp_bank`` A2
     - A3
     - ``vxp_keysort`` A2
     - A3
     - ``kopje_vxp`` A2
     - A3
   * - Verdict (sign-off)
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Power (mW)
     - 14.103
     - 14.027
     - 3.095
     - 2.923
     - 63.114
     - 62.354
   * - Leakage, internal, switching (mW)
     - 0.626, 3.016, 0.462
     - 0.588, 2.990, 0.449
     - 0.264, 1.954, 0.877
     - 0.185, 1.905, 0.833
     - 0.314, 2.066, 1.227
     - 0.211, 1.952, 1.160
   * - Logic leakage (mW)
     - 0.1101
     - 0.0720
     - 0.2644
     - 0.1848
     - 0.3140
     - 0.2108
   * - Setup, hold func SS (sign-off, ps)
     - +191.6, +37.8
     - +13.9, +36.2
     - +105.2, +28.1
     - +28.1, +27.9
     - +240.4, +30.9
     - +36.7, +28.5
   * - Setup, hold func FF (sign-off, ps)
     - +268.7, +14.4
     - +256.2, +13.4
     - +250.7, +10.3
     - +217.5, +9.0
     - +363.7, +10.4
     - +341.0, +8.8
   * - Setup, hold shift SS (sign-off, ps)
     - +4527.6, +37.8
     - +4520.0, +36.2
     - +4501.0, +28.1
     - +4432.6, +27.9
     - +761.3, +30.9
     - +705.9, +28.5
   * - Setup, hold shift FF (sign-off, ps)
     - +4609.1, +14.4
     - +4606.5, +13.4
     - +4586.5, +10.3
     - +4574.4, +9.0
     - +864.5, +10.4
     - +846.6, +8.8
   * - RVT, LVT, SLVT
     - 0.0%, 99.0%, 1.0%
     - 66.2%, 33.6%, 0.2%
     - 0.0%, 97.9%, 2.1%
     - 64.7%, 33.8%, 1.5%
     - 0.0%, 96.7%, 3.3%
     - 63.1%, 34.4%, 2.5%
   * - IR drop (%)
     - VDD 0.23381, VSS 0.33286
     - VDD 0.22698, VSS 0.33143
     - VDD 0.40857, VSS 0.23127
     - VDD 0.37968, VSS 0.22905
     - VDD 0.34444, VSS 0.32413
     - VDD 0.30746, VSS 0.30397
   * - Wire length (um)
     - 88,747
     - 88,858
     - 76,656
     - 76,782
     - 159,442
     - 159,884
   * - Router markers, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - LVS
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Threshold swaps
     - 
     - logic LVT to RVT 1783; logic SLVT to LVT 7; logic SLVT to RVT 42; repair_buffer LVT to RVT 1366
     - 
     - logic LVT to RVT 4866; logic SLVT to LVT 37; logic SLVT to RVT 48; repair_buffer LVT to RVT 2753; repair_buffer SLVT to LVT 8; repair_buffer SLVT to RVT 13
     - 
     - logic LVT to RVT 1711; logic SLVT to LVT 6; logic SLVT to RVT 81; repair_buffer LVT to RVT 5069; repair_buffer SLVT to RVT 25
   * - Cells downsized
     - 
     - 1485
     - 
     - 3250
     - 
     - 3584
   * - Nets rerouted (sign-off)
     - 
     - 2413
     - 
     - 5811
     - 
     - 6043
   * - Cells resized (sign-off frozen check)
     - 
     - 4683
     - 
     - 10975
     - 
     - 10476
   * - Flat setup, hold func SS (ps)
     - 
     - 
     - 
     - 
     - +88.5, +28.2
     - +11.7, +27.9
   * - Flat setup, hold func FF (ps)
     - 
     - 
     - 
     - 
     - +356.5, +11.0
     - +330.9, +9.0
   * - Flat setup, hold shift SS (ps)
     - 
     - 
     - 
     - 
     - +757.0, +28.2
     - +699.2, +27.9
   * - Flat setup, hold shift FF (ps)
     - 
     - 
     - 
     - 
     - +862.9, +11.0
     - +844.4, +9.0


The whole block draws 62.35 mW against A2's 63.11 mW. Its logic power, the sign-off's power less
2.5 mW for each SRAM, falls from 23.11 to 22.35 mW, by 3.29%, which meets the target of 3%. The
logic's leakage falls from 1.019 to 0.683 mW, by 33%, which misses the target of half, as the
measurement predicted: registers, clock cells and port buffers, which the stage may not change,
keep 0.58 mW of it. RVT is now 65.0% of the block's cells, and SLVT falls from 1.9% to 1.2%. The
bench's tile period stays at 2,050 cycles. Setup at SS is +13.9, +28.1 and +36.7 ps at the
sign-off, hold at FF +13.4, +9.0 and +8.8 ps. Flat timing across the hierarchy (``make checks-a3``)
reads setup +11.7 ps at SS and hold +9.0 ps at FF in func, the reset bound through the clear arcs
+30.1 ps, and the scan flush passed every chain.

B3 (run release-5)
------------------

The same run on B3 (1.0625 GHz): SIGNOFF PASS at all three levels (bank 30 checks, key-and-sort 29,
top 31). The B2 figures come from run release-4, whose B2 verdicts fail on the 'tool:' rows of the
unchanged levels (``release.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vxp_bank`` B2
     - B3
     - ``vxp_keysort`` B2
     - B3
     - ``kopje_vxp`` B2
     - B3
   * - Verdict (sign-off)
     - FAIL
     - PASS
     - FAIL
     - PASS
     - FAIL
     - PASS
   * - Power (mW)
     - 14.229
     - 14.153
     - 3.198
     - 3.028
     - 63.839
     - 63.075
   * - Leakage, internal, switching (mW)
     - 0.626, 3.125, 0.479
     - 0.588, 3.099, 0.466
     - 0.264, 2.025, 0.909
     - 0.189, 1.976, 0.863
     - 0.314, 2.140, 1.271
     - 0.211, 2.023, 1.200
   * - Logic leakage (mW)
     - 0.1101
     - 0.0723
     - 0.2643
     - 0.1893
     - 0.3140
     - 0.2112
   * - Setup, hold func SS (sign-off, ps)
     - +152.4, +37.8
     - +11.2, +36.4
     - +66.0, +28.1
     - +23.5, +28.1
     - +218.9, +30.9
     - +27.3, +28.5
   * - Setup, hold func FF (sign-off, ps)
     - +253.8, +14.4
     - +241.2, +13.3
     - +235.8, +10.3
     - +204.2, +9.0
     - +342.2, +10.4
     - +318.0, +8.8
   * - Setup, hold shift SS (sign-off, ps)
     - +4527.6, +37.8
     - +4519.3, +36.4
     - +4501.0, +28.1
     - +4438.8, +28.1
     - +722.1, +30.9
     - +688.2, +28.5
   * - Setup, hold shift FF (sign-off, ps)
     - +4609.1, +14.4
     - +4606.0, +13.3
     - +4586.5, +10.3
     - +4576.0, +9.0
     - +825.3, +10.4
     - +814.6, +8.8
   * - RVT, LVT, SLVT
     - 0.0%, 99.0%, 1.0%
     - 66.0%, 33.7%, 0.3%
     - 0.0%, 97.9%, 2.1%
     - 63.3%, 35.0%, 1.8%
     - 0.0%, 96.7%, 3.3%
     - 63.1%, 34.4%, 2.5%
   * - IR drop (%)
     - VDD 0.24206, VSS 0.34619
     - VDD 0.23778, VSS 0.34603
     - VDD 0.42333, VSS 0.23984
     - VDD 0.39317, VSS 0.23794
     - VDD 0.35635, VSS 0.3354
     - VDD 0.31952, VSS 0.31444
   * - Wire length (um)
     - 88,747
     - 88,920
     - 76,656
     - 76,801
     - 159,442
     - 159,952
   * - Router markers, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - LVS
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Threshold swaps
     - 
     - logic LVT to RVT 1787; logic SLVT to LVT 2; logic SLVT to RVT 40; repair_buffer LVT to RVT 1367
     - 
     - logic LVT to RVT 4696; logic SLVT to LVT 25; logic SLVT to RVT 17; repair_buffer LVT to RVT 2753; repair_buffer SLVT to LVT 8; repair_buffer SLVT to RVT 9
     - 
     - logic LVT to RVT 1719; logic SLVT to LVT 6; logic SLVT to RVT 72; repair_buffer LVT to RVT 5068; repair_buffer SLVT to RVT 25
   * - Cells downsized
     - 
     - 1466
     - 
     - 3215
     - 
     - 3574
   * - Nets rerouted (sign-off)
     - 
     - 2434
     - 
     - 5745
     - 
     - 6087
   * - Cells resized (sign-off frozen check)
     - 
     - 4662
     - 
     - 10723
     - 
     - 10464
   * - Flat setup, hold func SS (ps)
     - 
     - 
     - 
     - 
     - +49.3, +28.2
     - +13.1, +28.1
   * - Flat setup, hold func FF (ps)
     - 
     - 
     - 
     - 
     - +335.0, +11.0
     - +307.0, +9.0
   * - Flat setup, hold shift SS (ps)
     - 
     - 
     - 
     - 
     - +717.8, +28.2
     - +682.4, +28.1
   * - Flat setup, hold shift FF (ps)
     - 
     - 
     - 
     - 
     - +823.7, +11.0
     - +812.6, +9.0


The block draws 63.07 mW against B2's 63.84 mW. Its logic power falls from 23.84 to 23.07 mW, by
3.21%, which meets the target of 3% (power-8 reached 2.997%). The logic's leakage falls from 1.019
to 0.690 mW, by 32%. Setup at SS is +11.2, +23.5 and +27.3 ps at the sign-off, hold at FF +13.3,
+9.0 and +8.8 ps, flat timing +13.1 ps setup at SS and +9.0 ps hold at FF in func, and the reset
bound through the clear arcs +31.8 ps. The scan flush passed every chain.

C3 (run release-5)
------------------

The same run on C3 (1.125 GHz): SIGNOFF PASS at all three levels (bank 30 checks, key-and-sort 29,
top 31). C2's key-and-sort partition starts at 10.1 ps on the layout's timer, inside the working
margin, so it got threshold swaps alone, worked to 10 ps and kept its wires (10,419 changed
instances at the sign-off's frozen check). The C2 figures come from run release-4.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vxp_bank`` C2
     - C3
     - ``vxp_keysort`` C2
     - C3
     - ``kopje_vxp`` C2
     - C3
   * - Verdict (sign-off)
     - FAIL
     - PASS
     - PASS
     - PASS
     - FAIL
     - PASS
   * - Power (mW)
     - 14.420
     - 14.346
     - 3.356
     - 3.217
     - 64.943
     - 64.208
   * - Leakage, internal, switching (mW)
     - 0.626, 3.290, 0.504
     - 0.589, 3.265, 0.492
     - 0.265, 2.134, 0.957
     - 0.194, 2.072, 0.951
     - 0.314, 2.253, 1.339
     - 0.212, 2.131, 1.266
   * - Logic leakage (mW)
     - 0.1101
     - 0.0734
     - 0.2654
     - 0.1944
     - 0.3141
     - 0.2118
   * - Setup, hold func SS (sign-off, ps)
     - +100.0, +37.8
     - +16.6, +36.4
     - +17.8, +25.1
     - +15.7, +24.9
     - +167.1, +30.9
     - +29.9, +28.5
   * - Setup, hold func FF (sign-off, ps)
     - +233.8, +14.4
     - +221.1, +13.4
     - +215.4, +9.6
     - +211.9, +9.5
     - +313.3, +10.4
     - +288.9, +8.8
   * - Setup, hold shift SS (sign-off, ps)
     - +4527.6, +37.8
     - +4519.9, +36.4
     - +4501.0, +25.1
     - +4477.9, +24.9
     - +669.7, +30.9
     - +653.9, +28.5
   * - Setup, hold shift FF (sign-off, ps)
     - +4609.1, +14.4
     - +4606.2, +13.4
     - +4586.2, +9.6
     - +4580.7, +9.5
     - +772.9, +10.4
     - +768.4, +8.8
   * - RVT, LVT, SLVT
     - 0.0%, 99.0%, 1.0%
     - 65.1%, 34.4%, 0.5%
     - 0.0%, 97.8%, 2.2%
     - 61.6%, 36.5%, 1.9%
     - 0.0%, 96.7%, 3.3%
     - 63.0%, 34.4%, 2.6%
   * - IR drop (%)
     - VDD 0.25492, VSS 0.36698
     - VDD 0.25063, VSS 0.36587
     - VDD 0.44603, VSS 0.25317
     - VDD 0.43381, VSS 0.25111
     - VDD 0.37429, VSS 0.35238
     - VDD 0.3381, VSS 0.32825
   * - Wire length (um)
     - 88,747
     - 88,878
     - 76,657
     - 76,657
     - 159,442
     - 160,013
   * - Router markers, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - LVS
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Threshold swaps
     - 
     - logic LVT to RVT 1791; logic SLVT to LVT 8; logic SLVT to RVT 22; repair_buffer LVT to RVT 1374
     - 
     - logic LVT to RVT 6910; logic SLVT to LVT 20; logic SLVT to RVT 18; repair_buffer LVT to RVT 3462; repair_buffer SLVT to LVT 5; repair_buffer SLVT to RVT 4
     - 
     - logic LVT to RVT 1725; logic SLVT to LVT 8; logic SLVT to RVT 61; repair_buffer LVT to RVT 5079; repair_buffer SLVT to RVT 26
   * - Cells downsized
     - 
     - 1409
     - 
     - 0
     - 
     - 3550
   * - Nets rerouted (sign-off)
     - 
     - 2311
     - 
     - 0
     - 
     - 6061
   * - Cells resized (sign-off frozen check)
     - 
     - 4604
     - 
     - 10419
     - 
     - 10449
   * - Flat setup, hold func SS (ps)
     - 
     - 
     - 
     - 
     - +10.1, +26.3
     - +10.0, +26.2
   * - Flat setup, hold func FF (ps)
     - 
     - 
     - 
     - 
     - +306.1, +10.1
     - +278.6, +9.0
   * - Flat setup, hold shift SS (ps)
     - 
     - 
     - 
     - 
     - +665.4, +26.3
     - +646.1, +26.2
   * - Flat setup, hold shift FF (ps)
     - 
     - 
     - 
     - 
     - +771.3, +10.1
     - +766.8, +9.0


The block draws 64.21 mW against C2's 64.94 mW. Its logic power falls from 24.94 to 24.21 mW, by
2.95%, which misses the target of 3% by 0.014 mW. The faster clock raises what the stage may not
touch (the clock network, the registers and the SRAMs), and the key-and-sort partition, which
starts inside the working margin, cannot be downsized: run power-10 tried and stopped under the
margin. The logic's leakage falls from 1.020 to 0.700 mW, by 31%. Setup at SS is +16.6, +15.7 and
+29.9 ps at the sign-off, hold at FF +13.4, +9.5 and +8.8 ps, flat timing +10.0 ps setup at SS and
+9.0 ps hold at FF in func, and the reset bound through the clear arcs +32.4 ps. The scan flush
passed every chain.

Whole block
-----------

Written by ``scripts/power_table.py`` from runs release-4 and release-5:

.. list-table::
   :header-rows: 1

   * - Layout
     - Block power (mW)
     - Logic power (mW)
     - Logic leakage (mW)
     - RVT
     - LVT
     - SLVT
   * - A2
     - 63.11
     - 23.11
     - 1.019
     - 0.0%
     - 98.1%
     - 1.9%
   * - A3
     - 62.35
     - 22.35
     - 0.683
     - 65.0%
     - 33.9%
     - 1.2%
   * - B2
     - 63.84
     - 23.84
     - 1.019
     - 0.0%
     - 98.1%
     - 1.9%
   * - B3
     - 63.07
     - 23.07
     - 0.690
     - 64.5%
     - 34.2%
     - 1.3%
   * - C2
     - 64.94
     - 24.94
     - 1.020
     - 0.0%
     - 98.1%
     - 1.9%
   * - C3
     - 64.21
     - 24.21
     - 0.700
     - 63.5%
     - 35.0%
     - 1.5%


Attempts at the targets
-----------------------

- Logic power, 3% at each revision: met at A3 (3.29%) and B3 (3.21%), missed at C3 (2.95%, best
  figure, 0.014 mW short). Three attempts: power-8 (2.80%), power-9 (2.95%, adopted) and power-10
  (downsizing in C3's key-and-sort partition, which stopped under the 10 ps margin). What limits
  it: the key-and-sort partition of C2 starts at 10.1 ps, so its wires cannot be routed again
  without losing the margin, and the classes the stage may not touch draw more at 1.125 GHz.
- Logic leakage, half at each revision: missed (33%, 32%, 31%). Out of reach of in-place changes
  under the stage's rules, as the measurement showed: registers, clock cells and port buffers keep
  0.58 mW of the 1.02 mW.

What was not run
----------------

- Leakage and logic power were not tried with registers, clock cells or port buffers changed,
  which the stage's rules bar, nor with other margins than the stated ones.
- The release run split the A2, B2 and C2 tops' power from ``--only power`` runs, which give their
  own cells alone; the tables above use the split of commit 7212be6 on the same files.
- The threshold picture, ``runs/img/threshold_a3.png``, is written by ``scripts/vt_picture.py``
  (``make threshold-picture``) from A3's partition DEFs of power-9, equal to release-5's: RVT blue, LVT green, SLVT red. Registers,
  which keep LVT, make up most of the green area.
