Commit and reset order runs
===========================

The register side of Kopje-VXP sends a commit to the core by toggling a request, and it learns of a
core reset through a notice handshake that ends with the realignment (``STATUS[4]``). The change in
``rtl.patch`` touches both. A write to ``COMMIT`` no longer completes at the ``reg_clk`` edge at which
the register side sees a core reset, so it cannot take the place of the static commit that the reset
sends again. The register side's reset is also taken by one register on ``reg_clk`` before it fans
out, so every register of that side enters reset at the same edge.

``tb.patch`` adds two runs to the top testbench and a wrapper, ``kopje_vxp_skew_tb``, for the second
one. It applies after the overflow mark's bench patch, and the twelve runs of the design
description keep their behaviour.

Normal operation
----------------

In normal operation a commit crosses, enters the queue and is taken by the next tile. The runs
below check that this pairing survives a core reset that meets a commit, and a register reset that
asserts just before a ``reg_clk`` edge. Both use the ``random`` case, whose tiles 0 to 4 are
committed in per-tile mode, and the bench's own checker compares every voxel beat with the case, so
a tile that takes the wrong configuration fails at its first differing beat.

Commit at the core reset notice
-------------------------------

Edge k is the ``reg_clk`` edge at which the register side sees the core reset, the edge that sets
``STATUS[4]`` and ``STATUS[8]``. The run finds it at the pins. A ``STATUS`` read acknowledged at edge n
returns the state before that edge, so ``STATUS[8]`` reads 1 from edge k + 1 on. The run gives a core
reset for each edge it probes, with one ``STATUS`` read timed to be acknowledged at that edge, and
takes k from the first read that shows bit 8 and the end of the realignment from the first that
shows bit 4 clear again. It does this before and after the sweep, and both results must agree.
With ``rst_n`` falling 3 ns after a ``reg_clk`` edge, edge k is the third edge after it at both
``clk`` periods, and ``STATUS[4]`` clears at k+3.

Each offset of the sweep is one sub-case with its own core reset:

#. A static configuration S (tile 2 with ``MODE[0]`` set) is committed and tile 2 is sent with it,
   so that S has been taken and ``STATUS[3]`` is clear.
#. ``ORIGIN_X`` to ``MODE`` are written with the per-tile configuration P of tile 3.
#. ``rst_n`` falls 3 ns after a ``reg_clk`` edge (then 0.3 ns after the next ``clk`` edge) and is
   held for five ``clk`` cycles.
#. A write of 1 to ``COMMIT`` is raised 1 ns after an edge, so that the next edge samples it. The
   sampling edge steps from k-6 to k+10, one offset per sub-case.
#. Once the realignment has ended and nothing is crossing, ``STATUS[2:0]`` is read after a fresh
   snapshot, and tiles 2 and 3 are sent.

The edge at which ``reg_ack`` rises tells which order of the two events the outcome must fit.

.. list-table::
   :header-rows: 1

   * - Acknowledge
     - Order
     - Required outcome
   * - before edge k
     - P first
     - Queue level 0. P is lost with the queue and nothing is sent again, because the last commit
       was per-tile. No tile may start (at most the two beats that the input register takes, and
       ``TILES`` reads 0) until S and P are committed again.
   * - after edge k
     - reset first
     - Queue level 2, S sent again and P behind it. Tile 2 must use S and tile 3 P.
   * - at edge k
     - either
     - Level 0 or 2, with the outcome of that order.

The sweep must also reach past the end of the realignment.

Register reset skew
-------------------

The register side's registers take a synchronous reset from the register reset synchronizer. On the
design without the change that reset is its asynchronous output, which asserts at any point of the
``reg_clk`` period and reaches each register through its own path. In a layout a ``reg_clk`` edge can
fall between its arrival at ``commit_req`` and at ``reg_notice``. The request toggle then clears one
edge (20 ns) before the notice rises, and the core pushes the last commit once more. A zero-delay
simulation gives every register the same edge, so the skew must be added by the testbench.

Adding it needs the registers inside the design, and the top testbench must not reach inside it,
because its runs are also made on flat netlists. The skew is therefore added by the wrapper
``kopje_vxp_skew_tb``, which instantiates the top testbench as ``bench`` and is the top of this run
alone. The run itself checks only the pins, and it fails when the wrapper has not watched both
register resets, so it cannot pass without the skew.

The wrapper watches the crossing unit's reset input (``u_cdc.reg_rst``). When it asserts less than
1 ns before a ``reg_clk`` edge, the wrapper holds ``reg_notice``, ``reg_notice_busy`` and
``core_notice_ack`` through that edge at the values that they would take without reset (a force from
the edge, released 1 ns later). They then take the reset one edge after ``commit_req``. The 1 ns
window is the bound that the functional constraints put on every path from the reset pins (one
``clk`` period), so an edge can split the arrivals only inside it. A reset that asserts at a
``reg_clk`` edge has been launched by a register, and that path is timed to reach every register
before the next edge, so no skew is added. The design with the change launches its reset from
``reg_rst_q`` and gets none.

Making the request group early instead would have the same effect. The late notice was chosen
because its values without reset follow from the synchronizer outputs, which are stable between
edges. The opposite order (notice first) holds the core off before the toggle changes and is not
emulated.

The run drives this sequence:

#. Tile 0 is committed (one commit since the realignment, so ``commit_req`` and ``commit_ack`` are 1)
   and sent. The queue is then empty.
#. ``reg_rst_n`` falls 0.3 ns before a ``reg_clk`` edge and stays low for 45 ns.
#. The register file must hold its reset values and the queue level must be 0.
#. P1 (tile 1) is committed, the level must be 1, and tile 1 is sent. P2 (tile 2) and tile 2
   follow.
#. P3 (tile 3) is committed and left in the queue (three commits since the reset, so the toggles
   are 1 again). A second register reset is given as above, and the level must stay 1.
#. Tiles 3 to 9 follow with their commits, and the counters are checked.

Runs
----

The sources were built as for the overflow mark's sign-off (the assertion patches of ``eco/rtl``,
the overflow mark's ``rtl.patch``, ``model.patch`` and ``tb.patch``), then this folder's ``tb.patch``.
The design with the change has this folder's ``rtl.patch`` applied as well. Each run used the
command line of ``make sim`` (one simulation thread, four build threads, the same seed for the
simulator and for ``+seed``) from the project root, with the file list of the design description
pointed at the patched copy. For ``reg_reset_skew`` the list also holds ``tb/kopje_vxp_skew_tb.sv``
and the top is ``kopje_vxp_skew_tb``.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` period
     - Seeds
     - Without the change
     - With the change
   * - ``commit_at_notice``
     - 0.9804 ns
     - 1 to 5
     - FAIL at offset k-1
     - PASS, 221 us simulated
   * - ``commit_at_notice +period_ns=0.94``
     - 0.94 ns
     - 1 to 5
     - FAIL at offset k-1
     - PASS, 215 us simulated
   * - ``reg_reset_skew``, wrapper as the top
     - 0.9804 ns
     - 1 to 5
     - FAIL after the first register reset
     - PASS, 46 us simulated
   * - the twelve runs of the design description
     - as listed
     - 1
     - PASS
     - PASS

Without the change, offsets k-6 to k-2 give the first order and pass. At k-1 the write is
acknowledged at edge k, P replaces the resend of S and the queue holds one entry::

    offset -1: write sampled at k-1 and acknowledged at k+0
    ERROR offset -1: queue level 1 after the realignment, write acknowledged at k+0, want 0 or 2
    ERROR tile 2 beat 3: got user 0000 last 0 data 0000...0000, want user 0001 last 0 data 0000...08ff8012

With the change the same write waits until S has crossed::

    offset -1: write sampled at k-1 and acknowledged at k+9
    offset -1: queue level 2, S sent again, then P

Without the change the skewed register reset pushes the commit of tile 0 once more, and tile 1
takes it::

    register side reset 0.3 ns before this edge, notice registers take it at the next
    queue level 1 after the register reset
    ERROR queue level 1 after the register reset, want 0
    ERROR queue level 2 after P1, want 1
    ERROR tile 1 beat 0: got user 0000 last 0 data 0000...0000, want user 0011 last 0 data ...

With the change no skew applies and the queue keeps its level::

    register side reset launched at a reg_clk edge, no skew
    queue level 0 after the register reset
    queue level 1 after the second register reset

The same file lists were also built in the sign-off's simulator as the testbench guide (Running
it) shows, with ``kopje_vxp_tb`` as the top, and every run was given ``+period_ns=0.9804`` last, as the
sign-off gives it. With seed 1, both ``commit_at_notice`` runs fail without the change at offset k-1
with the same message and pass with it (1.5 s each), and the twelve runs of the design description
pass on both designs (4.2 s together with the change). Built there with ``kopje_vxp_skew_tb`` as the
top, ``reg_reset_skew`` fails without the change and passes with it (seeds 1 and 2, 0.35 s).

On the design without the change and with the skew window set to zero, ``reg_reset_skew`` passes,
so the run fails there because of the added skew alone.

The design description already lists twelve runs, the most that the sign-off accepts, so neither
new run is in it. ``reg_reset_skew`` cannot be, because it needs the wrapper as its top. Both run in
``make sim-commit-reset`` after the twelve (the run lists ``notice_runs.txt`` and ``skew_runs.txt``
in this folder), and CI runs that target. The sign-off's bench, gate-level, coverage and mutant
checks therefore do not include them, and a return of either fault is caught by the project's runs
alone.

Not run or not checked
----------------------

- No gate-level or timed simulation was run. The skew stands in for the layout, and the spread of
  the reset's arrival times in the A4, B4 and C4 layouts was not extracted.
- Only the notice group is made late. Skew between other registers of the register side, in the
  register port or in the snapshot crossing, is not emulated.
- That P's acknowledge waits until S has entered the queue is seen only through the queue level
  and the tiles, not timed against the queue push.
- ``commit_at_notice`` uses one ``rst_n`` pulse (five ``clk`` cycles), one phase of ``rst_n`` to
  ``reg_clk`` and an empty queue at the reset. A static resend behind queued entries is not covered.
- The two runs are not made on the synthesized or final netlists.
- In the sign-off's simulator only seed 1 (``reg_reset_skew`` seeds 1 and 2) was run, and the twelve
  runs were not repeated there with the wrapper as the top.
