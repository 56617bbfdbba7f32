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
