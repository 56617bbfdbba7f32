Checks beyond the sign-off
==========================

Kopje-VXP is closed level by level, and the sign-off times the top with the partitions' timing
views. Three checks of the project's own cover what that leaves out: timing of the whole block
flat across the hierarchy, the level targets of the floorplan and the clock trees, and the reset
of the whole RTL from an unknown state. Each prints what it checks as it runs and stops with a
non-zero exit on a miss or on an input that it cannot read.

Running the checks
------------------

The targets are in ``flow/checks.mk``. Run them all with ``make -k checks``, so that the level
checks and the reset check still run after a timing miss.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``check-parasitics``
     - ``scripts/level_parasitics.tcl``
     - netlist and SPEF of each level in ``build/checks/LEVEL/``
   * - ``check-flat``, or ``check-flat-MODE_CORNER`` for one session
     - ``scripts/flat_timing.tcl``
     - reports and figures in ``build/checks/flat/MODE_CORNER/``
   * - ``check-levels``
     - ``scripts/level_checks.py``
     - the log only
   * - ``check-reset``
     - ``tb/reset_x_tb.sv``
     - ``build/checks/reset_x/sim.log``

Each level is read from its latest database (``final``, then ``route``, ``cts`` and ``place``).
You can name a stage with ``CHECK_STAGE=place``, and another folder with ``CHECK_DIR``. The
layout tool and the simulator run on three threads (``CHECK_THREADS``).

Flat timing
~~~~~~~~~~~

The netlist and the parasitics of a level are written from the same database. A routed level is
extracted with the platform's rules (``rcx_patterns.rules``), and a placed level gets the
placement estimate. The flat session reads Liberty alone, links the top with the partitions'
netlists and reads each partition's SPEF once for every instance. It then reads the committed SDC
of the top for the mode and adds the SRAM derate of the partitions (10% early and late on cell
delays, 10% late on checks), because the top's SDC holds no SRAM. Clocks are propagated only when
every level has its tree. There is one session for each mode (func, shift) and corner (SS, FF).

A session fails when setup or hold slack is negative, or when a timed driver has no parasitics.
Drivers without a load and constant nets are left out of that count.

Besides the worst slack, each session records the worst paths across the partitions' edges, of
each risk class and of each port group of the top (``pt_`` inputs, ``pt_tready``, ``vx_tready``,
``vx_`` outputs, ``reg_`` inputs and ``reg_`` outputs). The hand-off check compares the top's timing
models with the port group figures.

The layout tool joins the parasitics of a net that crosses a partition's edge. The open timer
(OpenSTA) was tried on the files of the first run below and does not. It timed the drain output
``_05417_`` of ``u_bank1`` with 0.84 fF of load, against 7.04 fF with the top's wire and the merge
register, and read hold at SS 20 ps worse (-21.1 ps against -0.7 ps).

Level targets
~~~~~~~~~~~~~

``scripts/level_checks.py`` reads the final DEF of each level, or the placed DEF where there is
none, and prints which one it read.

.. list-table::
   :header-rows: 1

   * - Target
     - Rule
     - Read from
   * - starting utilization
     - 53% in the bank partition and 50% in the key-and-sort partition, within 0.5 points,
       cells and macros over the core
     - the floorplan DEF
   * - SLVT share
     - at most 35% of the logic cells of each level and of the whole block, fill and taps left out
     - the final DEF
   * - channels
     - at most 12 um between neighbouring partitions, with no cell in them
     - the top's DEF
   * - outline
     - width over height within 10% of 2, the long side north
     - the top's DEF
   * - clock skew across the levels
     - every partition register within 60 ps of every top register on ``clk``, in func at SS and
       at FF (the budget for the skew between the top and a partition)
     - the figures of the flat sessions

The skew check fails when the clocks are ideal, or when a database that the flat figures name is
newer than the figures.

Reset from an unknown state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reset_x_tb`` runs the whole RTL in the simulator in four states, with every register unknown at
the start. Both resets are asserted from time zero to 100.3 ns while both clocks run, and every
input is held idle. From the third edge of each clock after the release, that is once the
synchronizer has released, the control outputs must be 0 or 1 at every edge.

.. list-table::
   :header-rows: 1

   * - Output
     - Checked at
   * - ``pt_tready``, ``vx_tvalid``, ``vx_tlast``
     - each rising edge of ``clk``, for 1,500 edges
   * - ``reg_ack``
     - each rising edge of ``reg_clk``, 71 edges in the same time

The run ends with ``RESET X PASS`` or ``RESET X FAIL``. It also fails if ``pt_tready`` never
rises, since the core would then not have left reset.

Results on the final databases
------------------------------

The figures below come from ``make -k checks flush-final`` on the final databases of all three
levels, built by ``make all`` from commit 813d10c, whose flow and RTL are those of commit 1c02151
(runs route-3 and signoff-2 in the runs table). Every check passed.

.. list-table:: Flat timing, final databases
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst path
   * - func SS
     - +74.4
     - +30.3
     - setup inside the key-and-sort partition, bitonic stage 3 to stage 5
   * - func FF
     - +334.6
     - +9.7
     - hold from the merge's output register to ``vx_tdata[26]``
   * - shift SS
     - +845.5
     - +30.3
     -
   * - shift FF
     - +908.4
     - +9.7
     -

TNS is 0 in every session, and every timed driver has parasitics. Across a partition's edge, the
worst setup path at SS keeps 427.7 ps (``dist_data_q[14]`` into the FIFO of ``u_bank0``) and the
worst hold path at FF keeps 36.9 ps (the drain of ``u_bank2`` into merge level one).

.. list-table:: Level targets, final databases
   :header-rows: 1

   * - Target
     - Figure
     - Result
   * - ``vxp_bank`` starting utilization
     - 52.9% (55.8% routed)
     - pass
   * - ``vxp_keysort`` starting utilization
     - 49.5% (65.8% routed)
     - pass
   * - SLVT share
     - bank 0.4%, key-and-sort 2.2%, top 2.9%, whole block 1.6% of 62,859 cells
     - pass
   * - channels
     - 11.664 um each of the four, no cells
     - pass
   * - outline
     - 362.880 x 192.510 um, ratio 1.88, long side north
     - pass
   * - skew across the levels, SS
     - top registers at 299.6 ps mean; partitions +2.9 to +16.0 ps from it; at most 26.6 ps to the
       top's registers
     - pass
   * - skew across the levels, FF
     - top registers at 179.1 ps mean; partitions +3.4 to +17.8 ps from it; at most 27.3 ps to the
       top's registers
     - pass

The insertion delay inside a partition at SS is 139.0 to 139.9 ps in a bank and 178.1 ps in the
key-and-sort partition. The reset check ends with ``RESET X PASS: 1500 clk and 71 reg_clk edges
checked, every control output known``, and the scan flush of the final netlists passes all 16
chains.

Earlier run
-----------

The figures come from the work tree at ``de7d808`` with the routing stages added, on the routed
databases of both partitions and the top's database after the clock tree. The top's routing stops
with DRT-0073 (no access point for 989 partition pins), so its parasitics are estimated from the
placement. The first run read the partitions before the routing stage repaired hold in shift
mode, and the second run read them after.

.. list-table:: Flat timing
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Worst hold across an edge (ps)
     - Hold WNS in the first run (ps)
   * - func SS
     - +75.5
     - +16.0
     - 0
     - +16.0
     - -0.7
   * - func FF
     - +342.1
     - +3.8
     - 0
     - +3.8
     - -3.9
   * - shift SS
     - +701.5
     - -16.8
     - -16.8
     - +16.0
     - -49.9
   * - shift FF
     - +835.6
     - +0.1
     - 0
     - +3.8
     - -27.6

Setup TNS is 0 in every session. Setup is bound inside the key-and-sort partition
(``u_cfg_fifo.read_ptr[0]`` to ``u_quant.s1_keep``), as in its own run. The worst setup path across
an edge keeps 487 ps (``dist_data_q[19]`` into the FIFO of ``u_bank0``), and the worst hold path
across an edge runs from the drain of ``u_bank1`` into merge level one.

.. list-table:: Level by level and flat, func mode, second run
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - ``vxp_bank`` alone, routed
     - +171.2
     - +36.6
     - +13.7
   * - ``vxp_keysort`` alone, routed
     - +75.5
     - +32.9
     - +11.8
   * - ``kopje_vxp`` with the views, after the clock tree
     - +208.6
     - +19.1
     - +9.7
   * - flat
     - +75.5
     - +16.0
     - +3.8

.. list-table:: Level targets, second run
   :header-rows: 1

   * - Target
     - Figure
     - Result
   * - ``vxp_bank`` starting utilization
     - 53.0% (56.0% routed)
     - pass
   * - ``vxp_keysort`` starting utilization
     - 50.0% (67.0% routed)
     - pass
   * - SLVT share
     - bank 0.6%, key-and-sort 0.9%, top 1.7%, whole block 0.9% of 56,483 cells
     - pass
   * - channels
     - 6.156, 6.156, 6.048 and 6.156 um, no cells
     - pass
   * - outline
     - 339.984 x 203.580 um, ratio 1.67
     - fail
   * - skew across the levels, SS
     - top 348.1 ps, partitions 340.5 to 345.0 ps, at most 35.5 ps apart
     - pass
   * - skew across the levels, FF
     - top 205.6 ps, partitions 199.1 to 210.2 ps, at most 25.9 ps apart
     - pass

The insertion delay inside a partition, from its ``clk`` pin to the mean of its registers at SS,
is 150 to 154 ps in a bank and 174 ps in the key-and-sort partition.

The reset check fails on the RTL::

    [102410] clk edge 3 after release: vx_tlast is x
    [358190] pt_tready rose 264 cycles after release
    [1571430] vx_tlast unknown at 1500 edges
    RESET X FAIL: 1500 unknown or missing control outputs

Findings of the earlier run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first run, ``scan_in[0]``, ``scan_in[1]`` and ``scan_in[3]`` went straight from the top's pins
into the first flops of the bank chains and missed hold in shift by up to 49.9 ps. Neither level
saw these paths, because a partition's timing view is written from its func SDC, which drops the
hold check on ``scan_in``. The hold repair in shift mode at routing mended them in the partitions.

The remaining shift miss is inside the top, from ``scan_in[12]`` into ``bank_rst_n[0]`` (-16.8 ps at
SS). The top has not been through routing, where that repair runs.

``vx_tlast`` stays unknown after reset until the first voxel beat. It is bit ``BEAT_W`` of the
output register of ``vxp_merge``, which has no reset. A copy of the RTL in which ``vx_last`` is ANDed
with ``vx_valid`` passes the check (``RESET X PASS: 1500 clk and 71 reg_clk edges checked``).

The die is 1.67:1, as the placement run record explains, against the required 2:1.

The RTL now ends ``vx_tlast`` with ``vx_tvalid`` low after reset, and the die was redrawn at 1.88:1;
the results on the final databases above show both checks passing.

Checks of the checks
--------------------

Each script was run once on a bad input that was kept out of the repository.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Result
   * - ``flat_timing.tcl``
     - the bank's SPEF cut after 3,000 of its 7,619 nets
     - ``flat: 17155 timed drivers have no parasitics, such as u_bank0/_06249_/Y``
   * - ``level_checks.py``
     - every second logic cell of the bank turned SLVT
     - ``FAIL vxp_bank SLVT share 50.4% (3481 of 6908 cells)``
   * - ``level_checks.py``
     - ``u_bank3`` moved 8 um east with the die, and a cell moved into the first channel
     - ``channel of 14.156 um between u_bank2 and u_bank3``, ``1 cells in the channel between
       u_bank0 and u_bank1``
   * - ``level_checks.py``
     - the registers of ``u_bank3`` 80 ps later in the SS figures
     - ``u_bank3 is up to 88.5 ps apart from the top's registers``
   * - ``level_checks.py``
     - the flat figures of the placed databases, with ideal clocks
     - ``clocks are ideal, so no skew can be read``
   * - ``reset_x_tb.sv``
     - the RTL copy that passes, with the reset of ``vx_valid`` removed
     - ``vx_tvalid unknown at 1500 edges``, ``RESET X FAIL``

Open items
----------

- The platform has one set of extraction rules, so SS and FF are timed on the same parasitics.
- The reset check runs the RTL only, not the netlists.
