Commit and reset mends ECO: A5, B5 and C5
=========================================

A5, B5 and C5 carry two mends of the register side beside the overflow mark. A write of 1 to
``COMMIT`` waits at the ``reg_clk`` edge at which the register side first sees a core reset, and
the register side takes its reset from one register, ``reg_rst_q``. The RTL and testbench changes
are patches in ``eco/commit_reset`` (change and files in its ``README.rst``, runs in
``tests.rst``). The layouts are one functional ECO stage on each level's routed database: A3 for
A5, and B2 and C2 for B5 and C5, so that revisions B and C keep the 4% limit on changed instances
against A2 that the power recovery of B3 and C3 broke.

Faults
------

- A write to ``COMMIT`` completed whenever no commit was crossing, and in that cycle the crossing
  gave the new commit priority over the core reset notice. A write that completed at edge k, the
  edge at which the register side first sees the core reset, therefore took the place of the
  static commit that the notice sends again: the new per-tile configuration entered the queue, and
  the static one was never resent. The run ``commit_at_notice`` sweeps the write from k-6 to k+10
  and fails at k-1 on the RTL of A4, B4 and C4.
- The register side's registers took their synchronous reset straight from the register reset
  synchronizer, whose output asserts at any point of the ``reg_clk`` period. Each register got it
  through its own path, so an edge could fall between its arrival at the commit request toggle and
  at the register notice. The toggle then cleared one edge before the notice rose, and the core
  pushed the last commit a second time. The run ``reg_reset_skew``, with the wrapper that lets the
  notice registers take an asynchronous assertion one edge late, fails on the RTL of A4, B4 and C4
  with one extra queue entry.
- B4 and C4 were B3 and C3 with the mark, and B3 and C3 were B2 and C2 after the power recovery,
  which resized 4,662 cells of the bank, 10,723 of the key-and-sort partition and 10,464 of the top
  in B3 (4,604, 10,419 and 10,449 in C3). No configuration measured them against A2.

Other registers that sample a reset's assertion
-----------------------------------------------

The same cause was looked for at every register that takes a synchronizer's output on its data or
synchronous reset input. On the core side these are ``core_release`` (four flops, of which bit 3
alone feeds the top's unit reset registers and the port gates), ``keysort_rst_n`` and
``bank_rst_n[3:0]``, one for each partition. Each is the only register of its units that samples
the assertion, and every register behind it takes the reset from it at one ``clk`` edge, so the
core side's crossing logic (reset from ``rst_cdc``) is reset at one edge. Partitions can enter reset
one edge apart, but the core side is then reset whole and released at a timed edge, so nothing of
that edge survives. The register side was the only place where one side of a crossing took the
assertion at several edges while the other side stayed out of reset. The frozen constraint files of
A2, B2 and C2 keep their comment, which says that no clock samples the assertion; those of A5, B5
and C5 say which registers do.

The stage
---------

``make synth-commit-reset`` resynthesizes the top from the RTL with both patches. The ECO stage
(``flow/overflow.tcl``) applies the overflow mark's patch as before, and at the top also the patch
that ``scripts/mend_patch.py`` writes from the start's netlist:

- ``reg_rst_q`` is a new scan flop whose D input taps the register reset synchronizer's output. It
  joins the ``reg_clk`` leaf of ``u_regport.ack`` and goes into chain 15 ahead of it.
- The synchronizer's output fed a tree of six buffers and inverters to 52 pins of register logic
  and to the 33 gates of ``reg_ack`` and ``reg_rdata``. The script follows the tree, classes each
  pin by the registers or ports that it reaches, and moves the tree's root onto ``reg_rst_q``
  through an inverter. The 32 gates of ``reg_rdata`` take an OR of the synchronizer and
  ``reg_rst_q`` through a BUFx4, and the gate of ``reg_ack`` a NOR of the two, so both still fall
  at once.
- Seven gates form the COMMIT hold from the address, write, data and notice registers' outputs,
  and the request register's functional load (one OR3 input of the completion) takes the request
  ORed with the hold.
- New cells are LVT, placed at the mean of their pins and legalized with every start cell locked,
  and the router routes the new and changed nets incrementally, as for the mark.

Each top adds 93 cells (17 registers, 54 logic cells and 22 tap buffers, the mark's 69 included)
and each bank the mark's 37. No start cell moves, is resized or goes, and the router left 0
markers at every level.

Runs
----

Run mend-1 moved every load of the request register's output but its next flop's scan input onto
the held request. Two hold buffers on the chain to ``u_regport.mode`` were such loads, so in shift
the chain ran through the hold's OR gate. The scan flush of the final netlist failed chain 15 at
one bit of 1,238 (``make flush-final-b5``)::

    scan_flush: FAIL chain 15, 395 flops: 1 of 1238 bits wrong, first at shift 564 (1), no chain length explains the outputs

A monitor of the chain's flops found ``u_regport.mode`` following its predecessor uninverted at
shift 424. Run mend-2 follows buffers and inverters from the register and leaves every one that
leads to a scan input on the register's own output, and the reset tree stops the script if it
reaches a scan input. All 16 chains of the three tops then pass the flush.

B5 first linked B2's key-and-sort partition, which is A2's unchanged. The sign-off's frozen check
stops on such a layout ("frozen.start is the final layout itself", tried again with sign-off 1.6d
on B2's partition), so the changed-cell goal gets no figure and the release bars fail the level.
B5 therefore takes C2's partition, the revision C timing ECO on A2's, which passes the frozen check
against A2 with 14 cells resized and keeps +70.2 ps of setup at SS and +9.6 ps of hold at FF at
revision B's clock (``--only slack,electrical,frozen`` on the working build).

Results on the working build
----------------------------

The sign-off's equiv, rtl, frozen, crossings, structure, slack and electrical checks passed on the
three tops of mend-2, and equiv, rtl, frozen, slack and electrical on the banks of B5 and C5, before
the release run. ``make eco-paths-a5`` and the like give the worst slack through the new cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, func
     - Hold at FF, func
     - New paths, setup and hold
   * - top A5
     - +28.7 ps
     - +8.8 ps
     - +329.5 ps, +15.0 ps
   * - top B5
     - +218.6 ps
     - +10.4 ps
     - +309.5 ps, +16.1 ps
   * - top C5
     - +167.0 ps
     - +10.4 ps
     - +280.6 ps, +16.1 ps
   * - bank A5
     - as A4
     - as A4
     - +153.9 ps, +16.9 ps
   * - banks B5 and C5
     - sign-off run
     - sign-off run
     - +136.6 and +116.6 ps, +16.5 ps

The release run's figures are in ``release.rst``.

Not run or not checked
----------------------

- The two runs of the mends are not in the sign-off's bench, which holds twelve runs and reaches
  nothing inside the design, and are not made on netlists (``eco/commit_reset/tests.rst``).
- The arrival times of the reset's assertion in the layouts were not extracted, and no timed
  simulation was made. ``reg_rst_q`` samples an asynchronous assertion with one flop, as
  ``core_release`` does on the core side.
