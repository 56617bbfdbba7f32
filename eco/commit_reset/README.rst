Commit and reset mends
======================

This folder holds two mends of the register side of Kopje-VXP as patches on the frozen RTL and
testbench. They apply after the overflow mark's patches, and revisions A5, B5 and C5 carry them.
Every earlier revision keeps the frozen register side.

The change
----------

- A write of 1 to ``COMMIT`` also waits at the ``reg_clk`` edge at which the register side first
  sees a core reset (the edge that sets ``STATUS[4]`` and ``STATUS[8]``). Without the wait, a
  write completing at that edge took the place of the static commit that the reset sends again,
  so the static configuration was never resent. With it, the write waits for the resend, and the
  tiles after the realignment take the static configuration and then the new one.
- The register side takes its reset from a register of its own, ``reg_rst_q``, which samples the
  reset synchronizer's output on ``reg_clk``, as the core side takes its reset from
  ``core_release`` and the reset registers behind it. Every register of the register side then
  takes the assertion at the same ``reg_clk`` edge, so the commit request toggle can never clear
  one edge before the notice that holds the core's side of the crossing. Before, each register
  took the asynchronous assertion through its own path, and a register reset alone could push the
  last commit into the core's queue a second time.
- ``reg_ack`` and ``reg_rdata`` still fall at once with ``reg_rst_n``, and stay low until the
  register side has been reset, one ``reg_clk`` edge after the synchronizer releases.
- The ports, registers and pins of the block do not change. The bank and the key-and-sort
  partition do not change.

Files
-----

``rtl.patch``
   The RTL change to ``kopje_vxp.sv`` and ``vxp_regport.sv``, applied after ``eco/overflow/rtl.patch``.

``tb.patch``
   The two runs of the testbench that show each fault, applied after ``eco/overflow/tb.patch``.

``tests.rst``
   What the two runs drive and check, and their results on the RTL before and after the change.

The layout change is ``scripts/mend_patch.py``, which finds the register side's reset tree, the
request register and the terms of a ``COMMIT`` write in the netlist of the start layout and writes
the cells and reconnections that the ECO stage (``flow/overflow.tcl``) applies after the overflow
mark's cells.
