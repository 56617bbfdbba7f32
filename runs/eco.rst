Revision B: timing ECO to 1.0625 GHz
====================================

Revision B runs the core clock at 0.9412 ns on revision A's routed databases. The constraints in
``constraints/revb/`` keep every budget at its percentage: the point stream at 40% (376.5 ps), the
voxel stream at 45% (423.5 ps), the partition ports at 58% and 62% (545.9 ps and 583.5 ps). The
setup uncertainty stays at the locked 29.5 ps, and the hold uncertainty at 8 ps. The register port
and scan shift are unchanged.

``make revb`` runs the ECO stage (``flow/eco.tcl``) on each level, the partitions first and then the
top with the partitions' revision B views. The stage times its start in both modes at SS and FF
with the start's extracted parasitics (``flow/eco_timing.tcl``), repairs only if the functional
setup slack is under 10 ps or any hold slack is negative, and times the result again. A repair
sizes, swaps thresholds and adds buffers, with buffer removal, pin swaps and the last steps of the
repair barred, because these remove cells, rebuild logic or touch the clock tree. Every unchanged
cell is locked while the changed ones are legalized, the nets of the changed cells are rerouted
incrementally, and the rows are filled again.

Starting point (run revb-start)
-------------------------------

The final databases of revision A (the layout of run route-3, rebuilt with the same figures at commit
5bfd79b) were timed at
revision B's clock without any change: by the sign-off command per level (``--only
slack,electrical`` with revision B's configurations and ``-D build=build``), by the ECO stage's own
timer, and flat across the hierarchy with ``scripts/flat_timing.tcl``.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, sign-off (ps)
     - Hold, sign-off (ps)
     - Setup, ECO timer (ps)
     - Hold, ECO timer (ps)
     - Electrical
   * - ``vxp_bank``
     - +105.3
     - +12.3
     - +100.5
     - +12.4
     - pass
   * - ``vxp_keysort``
     - +50.5
     - +12.1
     - +35.1
     - +10.3
     - pass
   * - ``kopje_vxp``
     - +173.1 (revision A views)
     - +9.9
     - +165.7
     - +10.3
     - pass

Flat timing gives the worst path of each known risk class. The period is 39.2 ps shorter, and every
class loses exactly that, since nothing in the layout changed.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS, revision A (ps)
     - Setup at SS, revision B (ps)
     - Hold at FF (ps)
     - Worst path at revision B
   * - sort network, cross-stage
     - +74.4
     - +35.2
     - +13.9
     - ``g_stage[3]`` group 1 bit 46 to ``g_stage[5]`` group 1 bit 19
   * - distribution bus
     - +427.7
     - +388.5
     - +47.0
     - ``dist_data_q[14]`` to bank 0's FIFO push register
   * - drain bus
     - +469.4
     - +430.2
     - +36.9
     - bank 0's ``drn_valid`` to a clock gate enable of merge pair 0
   * - bank merge loop
     - +289.2
     - +250.0
     - +14.6
     - bank 2's FIFO read pointer to ``u_rmw.do_insert``

The sort network is the closest class, as the requirements expect, and it keeps 35 ps at the new
clock. Its worst path runs from a stage 3 register to a stage 5 register across one compare. The
buses and the merge loop keep more than 250 ps, because revision A already routed the buses in the
top band with repeaters at the partitions' edges and placed each bank's fill engine beside its
SRAMs. The flat setup slack of the whole design at revision B is +35.2 ps at SS and the hold slack
+9.7 ps at FF.

Round 1 (run eco-1)
-------------------

No level misses revision B, so the ECO stage of every level finds nothing to repair and keeps its
start's layout. Each level still runs the stage on its own database, so that the result is timed and
written by the same script that would repair it.

.. code-block:: text

    eco: before, worst setup 100.5 ps, worst hold 12.4 ps        (vxp_bank)
    eco: no repair needed, the layout is kept as it is
    eco: 0 added, 0 resized, 0 moved, 0 removed of 7176 logic cells (0.00%)
    eco: before, worst setup 35.1 ps, worst hold 10.3 ps         (vxp_keysort)
    eco: 0 added, 0 resized, 0 moved, 0 removed of 16873 logic cells (0.00%)
    eco: before, worst setup 165.7 ps, worst hold 10.3 ps        (kopje_vxp)
    eco: 0 added, 0 resized, 0 moved, 0 removed of 17282 logic cells (0.00%)

.. list-table::
   :header-rows: 1

   * - Level
     - Added
     - Resized or swapped
     - Moved
     - Removed
     - Share (limit 4%)
   * - ``vxp_bank``
     - 0
     - 0
     - 0
     - 0
     - 0.00%
   * - ``vxp_keysort``
     - 0
     - 0
     - 0
     - 0
     - 0.00%
   * - ``kopje_vxp``
     - 0
     - 0
     - 0
     - 0
     - 0.00%

The sign-off's frozen check cannot judge an unchanged level. It stops with ``frozen.start is the
final layout itself``, because each final DEF equals its start byte for byte, and the goal on the
share of changed cells then has no figures. Both stand in ``signoff/pending`` as tool rows for each
level. ``make check-frozen-revb`` (``scripts/eco_frozen.py``) stands in. It compares each final DEF
with its start (outline, every pin, and the master, place and orientation of every start cell) and
counts the changes. It finds none at any level. It was seen to fail on a copy of the bank's DEF with
one pin moved by 4 nm.

The tool rows were tried again with the same sign-off command (version 1.6d) in run revb-retry:
``make signoff-revb-vxp_keysort SIGNOFF_JOBS=4`` at commit ab7160b, on the unchanged layout. The
frozen check stopped with the same message, and the verdict was again SIGNOFF OPEN with 27 checks
passed and frozen and goals open.

Sign-off of round 1
~~~~~~~~~~~~~~~~~~~

The closing run signoff-3 (commit 6a5c1e5, clean checkout) signed off revision B with the same
locked limits, at 0.9412 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Drop (%)
     - Power (mW)
   * - ``vxp_bank-revb``
     - OPEN, 28 passed, open: frozen, goals
     - +105.3
     - +12.3
     - 0.32
     - 14.26
   * - ``vxp_keysort-revb``
     - OPEN, 27 passed, open: frozen, goals
     - +50.5
     - +12.1
     - 0.26
     - 3.14
   * - ``kopje_vxp-revb``
     - OPEN, 28 passed, open: frozen, levels, goals
     - +173.1
     - +9.9
     - 1.41
     - 64.00

The final netlist of every level passed the sign-off's ``equiv`` and ``rtl`` checks against the
frozen RTL, and the SLVT share stayed at 1.6% of the block. The top's drop rose from 1.37% to 1.41%
with the faster clock, inside its 1.5% share, so the grid was left as it is. The ``levels`` check
at the top is open only because it reads the partitions' OPEN verdicts.

Equivalence of round 1
~~~~~~~~~~~~~~~~~~~~~~

Beside the sign-off's ``equiv`` and ``rtl`` checks, the equivalence tool was run on each level's
final netlist of both revisions (``make -o FILE equiv-LEVEL EQUIV_NETLIST=FILE``, job files of
commit 72728c2). Each proof starts from one tick of reset and holds ``scan_en`` at 0, so the scan
paths are not compared, and the SRAM and, at the top, the partitions are compared at their pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision A
     - Revision B
     - Points
   * - ``vxp_bank``
     - proved, 26 s
     - proved, 26 s
     - 873 of 873 compared
   * - ``vxp_keysort``
     - proved, 112 s
     - proved, 118 s
     - 333 of 333 compared
   * - ``kopje_vxp``
     - undecided (exit 2), 1,071 s
     - undecided (exit 2), 1,150 s
     - 0 of 776 compared

The top's proof pairs no registers. The clock tree copied 119 clock gates at the top, and from a
free start the tool finds no relation between their latches and the originals. The same setting
proves the partitions, whose trees also copied gates (55 and 50). An undecided proof is not a pass,
so the top stands in ``signoff/pending`` under ``equiv-kopje_vxp``. The sign-off's ``equiv`` and
``rtl`` checks pass on the same netlist. A copy of the bank's netlist with one AND2 changed to an
OR2 failed its proof (exit 1, a difference at ``u_sram_a0.u_ram.addr_in[3]``).

A repair trial outside the flow
-------------------------------

To see the repair path work on a routed database, the key-and-sort partition's ECO stage was run
once with a setup target of 60 ps (``ECO_SETUP_MARGIN=60``) into a scratch build folder. The result
was not used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - Trial
   * - Setup WNS at SS, ECO timer
     - +35.1 ps
     - +60.0 ps
   * - Hold WNS at FF
     - +10.3 ps
     - +9.9 ps
   * - Cells added, resized (35 of them threshold swaps)
     -
     - 2, 37 (0.23%)
   * - Nets rerouted, router markers after fill
     -
     - 120, 0

``scripts/eco_frozen.py`` passed on the trial's DEF with 37 resized and 2 added cells, no start cell
moved or removed, and pins and outline unchanged. The trial was not signed off.
