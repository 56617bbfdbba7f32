First placement
===============

Each level was floorplanned, given scan flops, taps and a power grid, and placed from its first
synthesized netlist (``SORT_W`` = 16), with ``make all``. The partitions were placed first, and the
top was then placed with their LEF abstracts and timing views. Timing is read at placement, from
wire estimates, at the SS corner with the functional constraints and ideal clocks (5% derates, 10%
on the SRAM, 29.5 ps of setup and 8 ps of hold uncertainty). Hold is read at the FF corner. No
clock tree is built yet.

You can rebuild a level with ``make place-LEVEL``. Every stage keeps its database, DEF and log in
``build/LEVEL/STAGE/`` (``floorplan``, ``scan``, ``grid``, ``place`` and, for a partition,
``abstract``), and it is redone only when the content of its inputs, script or settings changes.
``make pictures`` draws the pictures below, and ``make check-floorplan`` holds each placed level to
its floorplan and scan targets.

Outlines
--------

The outlines follow from the synthesized cell area and not from the plan's estimates. A bank is as
tall as its two stacked SRAMs (2 x 84 um), rounded up to an even number of 0.27 um rows, so that
both edges of a partition end on the ground rail. That gives 624 rows, 168.48 um, and the
key-and-sort partition takes the same height so that the partitions line up in one row. The
widths are rounded up to whole 0.054 um sites.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area (um2)
     - Macro area (um2)
     - Target
     - Width x height (um)
   * - ``vxp_bank``
     - 855.8
     - 5,617.9 (four 16.72 x 84 um SRAMs)
     - 53%
     - 72.522 x 168.48
   * - ``vxp_keysort``
     - 2,163.4
     - none
     - 50%
     - 25.704 x 168.48
   * - ``kopje_vxp``
     - 1,861.5
     - 53,204.6 (five partitions)
     - band of 35.1 um
     - 339.984 x 203.58

The top is the row of partitions (4 x 72.522 + 25.704 um), four channels of 6.048 um (112 sites,
the nearest site multiple above 6 um) and the band on top: 339.984 um wide and 168.48 + 35.1 um
tall. Its aspect ratio is 1.67, not 2, because a bank came to a quarter of its planned cell count
and the key-and-sort partition to half of it. The band's cells fill 20% of its rows.

Floorplan
---------

A bank holds its SRAMs in two columns of two, flush with its west and east edges. The macros have
all their pins on the west edge in R0, so the west column is mirrored (MY) and both columns face the
logic column between them. Rows keep 1 um clear of every macro, and the partition's pins stand on
the north edge over the logic column, on M5. The key-and-sort partition has its pins on the north
edge too.

At the top the partitions stand in one row, bank 0, bank 1, key-and-sort, bank 2 and bank 3, on the
south edge. The channels carry no rows. The point pins are centred over the key-and-sort partition
and the voxel pins follow to the east, in the order of ``flow/stream_pins.txt``, on M5 at a pitch of
0.192 um. The clocks, resets, register port and scan pins are on the west edge of the band, on M4.

The partitions have M1 and M2 rails, M5 and M6 straps at a pitch of 5.4 um and their supply pins
on M6. The M5 straps cross the SRAMs and join their M4 supply pins. The top adds M7 straps of
0.544 um at a pitch of 10.8 um, which join the partitions' M6 pins, with the V6 cuts at a pitch of
0.078 um. Taps stand 50 um apart in each row, staggered by 25 um from row to row, with one at each
end of every row, so that no cell is more than about 13 um from a tap along either of its wells.

Every flop with a scan twin was swapped (``DFFHQNx1`` to ``SDFHx1`` and so on). The scan enable
of every swapped flop is wired to ``scan_en``, and all scan inputs share one tie-low net per level,
marked dont-touch so that repair leaves it alone. The stitching after global placement must clear
that mark, connect the chains and remove the tie. The four reset synchronizer flops at the top have
no scan twin and stay as they are.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - Density overflow
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - ``vxp_bank``
     - floorplan
     - 4,889
     - 855.8
     - 53.0%
     -
     -
     -
     -
   * - ``vxp_bank``
     - placement
     - 5,055
     - 1,012.8
     - 54.3%
     - 0.098
     - +165.1
     - 0
     - -10.0
   * - ``vxp_keysort``
     - floorplan
     - 12,772
     - 2,163.4
     - 50.0%
     -
     -
     -
     -
   * - ``vxp_keysort``
     - placement
     - 13,029
     - 2,529.5
     - 58.4%
     - 0.099
     - +71.9
     - 0
     - -10.1
   * - ``kopje_vxp``
     - floorplan
     - 9,513
     - 1,861.5
     - 79.6% (partitions counted)
     -
     -
     -
     -
   * - ``kopje_vxp``
     - placement
     - 10,405
     - 2,322.3
     - 80.2% (partitions counted)
     - 0.099
     - +312.7
     - 0
     - -9.4

Cell counts leave out taps and macros, and utilization counts cells and macros over the core. The
scan flops add most of the area between the two stages (0.073 um2 a flop). SLVT cells are 1.1% of
the bank, 0.2% of the key-and-sort partition and 1.7% of the top. No setup repair was needed, since
every level met its period after global placement.

The hold misses are the ports' own paths under ideal clocks: an input port that goes straight into
its first register (``dist_data`` into the bank FIFO, ``in_data`` and ``cfg_origin`` into the
key-and-sort input registers, ``pt_tdata`` into the input skid register) arrives with no delay
against 8 ps of uncertainty. They are left for hold repair behind the clock tree.

Worst paths
-----------

The worst setup paths of each level at placement, with the number of cells between the registers.
``scripts/worst_paths.py build/LEVEL/place/setup.rpt`` lists them from the placement report.

.. list-table::
   :header-rows: 1

   * - Level
     - Slack (ps)
     - Depth
     - Start
     - End
   * - ``vxp_bank``
     - +165.1
     - 12
     - ``u_sram_a0.u_ram`` (read data)
     - ``u_drain.sum[25]``
   * - ``vxp_bank``
     - +171.4
     - 13
     - ``u_drain.sum[1]``
     - ``u_drain.g_queue[0].stored[123]``
   * - ``vxp_keysort``
     - +71.9
     - 21
     - ``u_bitonic.g_stage[3].g_rank.g_group[3].group_q[47]``
     - ``u_bitonic.g_stage[5].g_rank.g_group[3].group_q[18]``
   * - ``vxp_keysort``
     - +86.1
     - 25
     - ``u_cfg_fifo.read_ptr[0]``
     - ``u_quant.s1_keep``
   * - ``kopje_vxp``
     - +312.7
     - 19
     - ``u_count.g_counter[4].value[3]``
     - ``u_count.g_counter[4].value[30]``

The bank's worst paths are the drain's mean: the SRAM's read data (240 ps from its clock, with the
derate) into the sum, and the sum into the offsets of the output queue. The key-and-sort partition is
bound by the network, whose two compare-exchange stages per register rank take 21 cells (two key
comparisons, each ending in a select of fanout 29). It keeps 72 ps, which is more than the 40 ps
that the revision B ECO needs, but it has the least margin of the three levels. At the top the
32-bit counters are the longest paths, and every path into or out of a partition keeps more than
600 ps.

Pictures
--------

.. image:: img/kopje_vxp.png
   :alt: Top with the band over the row of partitions

.. image:: img/vxp_bank.png
   :alt: Bank with its SRAM columns and the logic column

.. image:: img/vxp_keysort.png
   :alt: Key-and-sort partition

The pictures leave out M1 to M3, M6, M7 and the vias, so that the cells and the M5 straps show. The
bank's logic settles in the upper half of the logic column, towards its pins and the upper SRAMs.
A lower placement density spread it over the whole column but cost setup slack (+120 ps at a
density of 0.30 and +157 ps at 0.45, against +165 ps at 0.60), so 0.60 was kept. At the top the
band's cells are too small to show at this scale.

Checks
------

The flow stops through global placement on each of the following, and each stop was tried on a
wrong input:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Stop
   * - unconstrained endpoint
     - scan outputs false-pathed in a trial SDC
     - ``flow stop: 2 unconstrained endpoints``
   * - query that matches nothing
     - a delay on ``no_such_port`` added to the bank SDC
     - ``flow stop: 1 queries in bad.sdc match nothing``
   * - illegal macro
     - one SRAM moved onto another
     - ``flow stop: macros u_sram_a0.u_ram and u_sram_b0.u_ram overlap``
   * - unconnected supply
     - the VDD pin of one cell disconnected
     - ``flow stop: 1 supply pins are unconnected``
   * - broken grid
     - the M5 straps of VDD removed
     - ``flow stop: grid of VDD fails``

``scripts/check_floorplan.py`` passes on all three levels. It was also run on a copy of the bank's
DEF with ``u_sram_a0.u_ram`` turned from MY to R0, and failed as it should::

    FAIL SRAMs in two columns flush with the west and east edges, pins towards the logic
         u_sram_a0.u_ram in the west column turns its pins west, away from the logic
    check_floorplan: vxp_bank FAILED 1 checks

A plain flop, a pin on the wrong layer, a cell in a macro keep-out and a DEF without taps failed
the matching checks in the same way. The sign-off's early run on the placed bank passes its tap
and constraint checks. It keeps the scan port exceptions open, because the chains are not stitched.

Open items
----------

- The top waives ``scan_out`` as unconstrained endpoints in its settings. The partitions' timing
  views have no arcs to ``scan_out`` until their chains are stitched, and the waiver must go then.
- The timing views come from placed partitions with ideal clocks. They must be written again from
  the routed partitions before the top's timing counts.
- Routing congestion, IR drop and the shift mode were not looked at. Outputs have no slew limit in
  the constraints, so repair left them unbuffered.
