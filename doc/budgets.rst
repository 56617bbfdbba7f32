Kopje-VXP timing budgets
========================

Kopje-VXP is timed level by level. Each partition is closed on its own, with port delays that stand
for the top's share of every path that crosses its edge, and the top is then closed with the
partitions' timing views. The constraints are in ``constraints/``, one file for each level and mode
(``vxp_bank.func.sdc``, ``vxp_bank.shift.sdc`` and so on), in ps and fF. Read them together with the
Timing section of the Kopje-VXP specification, whose numbers they keep.

Partition ports
---------------

Every functional port of a partition is registered inside the partition and is driven or read by a
top register in the top band, over a top wire of up to about 165 um. A path across the edge therefore
has two halves, and the budget gives the larger one to the top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Left to the partition
   * - every functional port of ``vxp_bank`` and ``vxp_keysort`` (``rst_n`` included)
     - 58% of the period (568.6 ps)
     - 62% of the period (607.8 ps)
     - 42% on inputs, 38% on outputs

In the specification's terms, the top owns 58% of the period on the partitions' inputs and 62% on
their outputs. The estimate below is made at the SS corner, with the delays of the kit's LVT cells
derated by 5%.

.. list-table::
   :header-rows: 1

   * - Item
     - Top half
     - Partition half
   * - clock to output of the launching register
     - 50 ps (input)
     - 50 ps (output)
   * - 165 um of top wire, four BUFx4 segments of about 50 um
     - 220 ps
     - none
   * - pin buffer and wire to or from the port register
     - none
     - 70 ps
   * - setup of the capturing register
     - 25 ps (output)
     - 25 ps (input)
   * - clock skew between the top and a partition, read flat
     - 60 ps
     - none
   * - uncertainty
     - none
     - 29.5 ps

The top half of an input path comes to about 330 ps against its 569 ps, and that of an output path to
about 305 ps against its 608 ps. The partition half comes to about 125 ps on an input and 150 ps on
an output, against the 412 ps and 373 ps that are left to it. Both halves keep more than 200 ps in
hand. You need that reserve at the top, where the wire length is only known once the top is placed
and the ECO of revision B takes about 40 ps from every path. If a partition misses its budget, move
its port register towards the pin before you change the budget.

Revision B keeps these percentages at its 0.9412 ns clock, so the top owns 545.9 ps on the
partitions' inputs and 583.5 ps on their outputs (``constraints/revb/``). Revision C keeps them at
0.8888 ns, with 515.5 ps and 551.1 ps (``constraints/revc/``).

The partitions' inputs are driven by a BUFx4_ASAP7_75t_L, the top's repeater at the pin, and their
outputs carry 10 fF, which is about 50 um of top wire (0.19 fF/um on M4) and the repeater's input.

Top ports
---------

The stream, register port and scan budgets of the top are the specification's, counted from the mean
clock arrival at the registers. Every pin is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF.

Modes and exceptions
--------------------

The func mode holds ``scan_en`` at 0 and the shift mode at 1, each by case analysis. In shift, both
clocks run at 10 ns and every port has half of that period on either side.

The bounds below replace the ordinary checks where a path has no common clock. Every bound is a
``set_max_delay -ignore_clock_latency`` with the hold check dropped, and none of them is a full
false path.

.. list-table::
   :header-rows: 1

   * - Paths
     - Bound
     - Reason
   * - between ``clk`` and ``reg_clk``, both ways
     - 980.4 ps
     - A payload must settle before the receiver sees its toggle, which takes at least one ``clk``
       period after the toggle reaches the first synchronizer stage.
   * - from ``rst_n`` and ``reg_rst_n``
     - 980.4 ps
     - No clock samples a reset's assertion at the synchronizers and the registers behind them.
       At ``pt_tready`` and ``vx_tvalid`` in func, which ``clk`` samples, their output delays count
       against it, as for a clocked change.
   * - from ``reg_rst_n`` to ``reg_ack`` and ``reg_rdata`` in func
     - 20 ns
     - The host samples these outputs on ``reg_clk``, and their 10 ns output delay leaves the block
       the other half of the period.
   * - from ``rst_n`` and ``reg_rst_n`` to ``pt_tready``, ``vx_tvalid``, ``reg_ack`` and
       ``reg_rdata`` in shift
     - 10 ns
     - Both clocks run at 10 ns in shift, and the 5 ns output delay leaves the block the other half.
   * - from ``scan_in`` and to ``scan_out`` in func
     - 5 ns
     - The chains are idle while ``scan_en`` is low, so their ports keep the shift budget.

The two bounds at the outputs cover only paths through the synchronizers' clear arcs. The layout's
timer and the sign-off time no clear arc, and the sign-off fails an exception that matches no path,
so these bounds stand in files of their own (``kopje_vxp.func.clear_arcs.sdc`` and
``kopje_vxp.shift.clear_arcs.sdc``). The exception check reads them after the mode's constraints, and
the hand-off's standalone constraints carry them.

The SRAM has a typical view only, so its cell delays are derated by 10% early and late, and its
setup check by 10% late.
