First synthesis
===============

Each level was synthesized on its own from the RTL as it stood at the first integration, with
``make synth-vxp_bank``, ``make synth-vxp_keysort`` and ``make synth-kopje_vxp``. The netlists are
built at the SS corner with LVT cells and SLVT cells for critical paths only, against the
functional constraints of the level. Registers keep their RTL names and polarity, every flip-flop
has a scan twin, the instantiated clock gates are kept, the SRAM is a macro and the top sees the
partitions as black boxes. Synthesis aims at 92% of the 0.9804 ns period, which is the 0.90 ns design
target, so that placement starts with the margin that the revision B ECO needs. The netlist and the
reports of each level are in ``build/LEVEL/synth/``.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Clock gates
     - Area (um2)
     - SLVT cells
     - Requirements estimate
   * - ``vxp_bank``
     - 4,893
     - 1,816
     - 32
     - 6,359.6 (5,503.8 of it in four SRAMs)
     - 226 (4.6%)
     - 19,000
   * - ``vxp_keysort``, ``SORT_W`` = 16
     - 12,772
     - 4,397
     - 96
     - 2,163.4
     - 200 (1.6%)
     - 23,000
   * - ``vxp_keysort``, ``SORT_W`` = 8
     - 6,473
     - 2,602
     - 54
     - 1,172.3
     - 123 (1.9%)
     - 23,000
   * - ``kopje_vxp`` (own logic)
     - 9,518
     - 4,890
     - 54
     - 1,861.5
     - 9 (0.1%)
     - 10,000

Counted over the whole chip (four banks, the key-and-sort partition and the top), the synthesized
netlists hold the following. Placement adds buffers, scan and the clock tree, typically 10 to 25%.

.. list-table::
   :header-rows: 1

   * - ``SORT_W``
     - Unique cells
     - Synthesized cells
     - Placed cells, estimated
     - Requirements
   * - 16
     - 27,183
     - 41,862
     - 46,000 to 52,300
     - 52,000 unique, 109,000 placed
   * - 8
     - 20,884
     - 35,563
     - 39,100 to 44,500
     - 52,000 unique, 109,000 placed

Both widths leave the chip at less than half of the planned 109,000 placed cells, because a bank
comes to a quarter of its estimate and the key-and-sort partition to half of it. ``SORT_W`` = 16 comes
nearest and is recommended. It is also the RTL default. The design is not padded to reach the plan,
so the floorplan should be sized from these counts and the planned sizes in the specification updated.

To count the other width without touching the RTL, run ``make synth-vxp_keysort SORT_W=8``, which
writes to ``build/vxp_keysort/synth-sort8/`` beside the sign-off netlist.

Threshold mix
-------------

With the default leakage price, synthesis used SLVT cells wherever they saved area at equal speed.
The leakage price of the script (0.3) keeps them on the critical paths, at no cost in slack.

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT cells, default price
     - SLVT cells, price 0.3
     - Slack at 0.9804 ns, both
   * - ``vxp_bank``
     - 267 of 4,886
     - 226 of 4,893
     - 70 ps
   * - ``vxp_keysort``
     - 1,306 of 12,687
     - 200 of 12,772
     - 66 ps

Worst paths
-----------

Every level meets 0.9804 ns at the synthesis estimate, with 70 ps (bank), 66 ps (key-and-sort) and
79 ps (top) to spare. Against the 0.90 ns target the internal paths below are the tightest, and they
are the ones that you should look at first when the RTL is tuned::

    Path from u_cfg_fifo.read_ptr[2]$_DFFE_PP_/QN to u_quant.s1_keep$_DFF_P_/D: ... slack -3.370
    Path from u_ctl.fill_b$_DFFE_PP_/QN to u_drain.sum[16]$_DFF_P_/D: ... slack 6.744
    Path from u_count.g_counter[1].value[0]$_DFF_P_/QN to u_count.g_counter[1].value[31]$_DFF_P_/D: ... slack 0.070

.. list-table::
   :header-rows: 1

   * - Level
     - Start and end
     - Slack at 0.90 ns
     - Cause
   * - ``vxp_keysort``
     - ``u_cfg_fifo.read_ptr`` and ``u_rx_fifo.read_ptr`` to ``u_quant.s1_keep``
     - -3 ps (-7 ps at ``SORT_W`` = 8)
     - The eight-entry FIFO read mux (fan-out 60) feeds the origin subtraction and the range
       compare in the same cycle. Register the FIFO read data, or read one entry ahead.
   * - ``vxp_keysort``
     - ``u_batch.g_key[*].group_q`` to ``u_bitonic.g_stage[1]...group_q``
     - +22 ps
     - First compare-exchange pair of the network after the batch's key mux.
   * - ``vxp_bank``
     - ``u_ctl.fill_b`` to ``u_drain.sum[*]``
     - +7 ps
     - The buffer select drives about 250 loads through two inverters ahead of the 15-bit sum of
       four slots. A copy of ``fill_b`` for the drain would save the fan-out tree.
   * - ``vxp_bank``
     - ``u_drain.queue_read[0]`` to ``u_drain.g_beat[2].slot_data[*]``
     - +17 ps
     - The output queue's read pointer selects 123 bits directly.
   * - ``kopje_vxp``
     - ``u_count.g_counter[*].value[0]`` to ``value[31]``
     - 0 ps
     - The 32-bit counters are built as a small ripple, because the clock leaves room for it. This
       is a choice of synthesis, not a fault of the RTL.

The registered partition outputs (``seq_cleared``, ``drn_data``, ``dist_data``, ``in_ready``) read 5 to
12 ps short of the 0.90 ns aim in the estimate. Before the clock tree is built the estimate counts its
whole depth (108 to 127 ps) against every output, which the mean-arrival reference of the
constraints removes in layout, so these paths need no change.

Checks
------

The netlist of ``vxp_bank`` was proved equal to the RTL with ``make equiv-vxp_bank`` in 4 s. The same
job reported a difference on a copy of the netlist with one inverter changed to a buffer, as it must.
It also proved the first placed bank (scan flops swapped in, chains not yet stitched, tap cells left
out) when ``EQUIV_NETLIST`` named a netlist written from that database.

The early sign-off (``--early`` on each synthesized netlist) passed the constraint checks (sdc,
constrained) of both modes at the partitions. At the partitions the exceptions on the scan ports match
no path until the chains are stitched, which ``signoff/pending`` lists for the early run. The top's
early run stops at its typical corner, because the partitions' views exist for SS and FF only. With
the partitions left without views it passed sdc, constrained and exceptions. Crossings, equivalence
with the final netlist and slack are judged only after layout and were not run.

The testbench passes all ten runs on the RTL at the top and at the key-and-sort partition. At the bank
partition it fails, because the banks stand as ``g_bank[k].u_bank`` and not as ``u_bank0`` to
``u_bank3``, the names that the specification gives them.
