Equivalence of the top's final netlist
======================================

The top's final netlist is proved equal to the frozen RTL, with the partitions as boxes, in two
links: the RTL against the synthesized netlist, and the synthesized netlist against the final
netlist. Both links end proved at both revisions (run equiv-top, commit 143826b). You repeat the
proof of a final netlist with::

   make -o FILE equiv-chain-kopje_vxp EQUIV_NETLIST=FILE

The final netlists of revision A and revision B are equal byte for byte (SHA-256 ``c55efc9bee7b``),
because the revision B ECO changed no instance at the top. One proof therefore covers both, and both
files were run anyway. The synthesized netlist was rebuilt with ``make synth THREADS=4`` at commit
ab7160b and is equal byte for byte to the one that the layout started from.

Cause
-----

In the round recorded under "Equivalence of round 1" in the ECO record, the one-step proof of the
final netlist against the RTL ended undecided after 1,071 s and 1,150 s, with 0 of 776 points
compared. The log and report of that run, the tool's own help and both netlists were read. The
one-step proof was not run again.

The final netlist holds 173 clock gates, against 54 in the synthesized netlist. The clock tree added
119 copies, each named after its original with a suffix (``u_icg_copy1`` to ``u_icg_copy3``). Of the
54 gates, 36 have three copies, 11 have one and 7 have none. 111 copies read the enable net of their
original and 8 a buffered copy of it, and each is clocked from another leaf of the same tree.

The one-step proof compares the RTL's reference, whose registers carry none of the netlist's names,
with the registers left free. The tool has to find the relation between the two designs by search.
Its report lists the latches of all 119 copies as registers without a partner and finds no
relation, so no point is compared. The report does not say why the same search succeeds at the
partitions, whose trees also copied gates.

Every register of the synthesized netlist keeps its instance name in the final netlist, and the
synthesized netlist has no copies. The RTL proof of the synthesized netlist is therefore unaffected,
and the step from the synthesized to the final netlist can pair registers by name.

Attempt 1, two links through the synthesized netlist
----------------------------------------------------

Link 1 is the existing top job (``make equiv-kopje_vxp``) on the synthesized netlist: one tick of
each reset, ``scan_en`` held at 0, the control rule off because of the two clocks, and the
partitions as boxes. Link 2 compares the synthesized netlist with the final netlist register by
register, from the first frame and without a reset, with ``scan_en`` held at 0 and the control rule
off. It takes each copy of a clock gate as its original, and its pass states the one assumption that
this adds, namely that the copies power up with the same latch state as their original.

The chain holds because link 2 shows that the final netlist follows the synthesized netlist from
every power-up in which the copies agree with their originals, and link 1 shows that the
synthesized netlist acts as the RTL after the reset. A clock gate's latch is transparent while its
clock is low, so a copy loads the same enable as its original in the first low phase, at the latest
in the reset's tick. The assumption therefore concerns only the state before that phase. This was
reasoned from the cell's function and was not proved by the tool.

.. list-table::
   :header-rows: 1

   * - Link
     - Revision A
     - Revision B
     - Points
   * - 1, RTL against synthesized netlist
     - proved (exit 0), 2.2 s
     - proved (exit 0), 2.4 s
     - 776 of 776 compared
   * - 2, synthesized against final netlist
     - proved (exit 0), 0.8 s
     - proved (exit 0), 0.7 s
     - 10,564 of 10,564 compared

In link 2 the report pairs 4,944 registers, none unpaired on either side, and takes 119 copies as
their originals. It drops 188,246 instances of the final netlist, all of them fill and tap cells
(187,467 and 779). The whole target took 4.3 s at revision A and 4.6 s at revision B, with four
threads.

Checks on bad input
~~~~~~~~~~~~~~~~~~~

Link 2 was also run without the setting for copied clock gates, and ended undecided (exit 2) on the
unpaired copies. Three copies of revision A's final netlist with one planted fault each were run
through ``make equiv-chain-kopje_vxp``. Link 1 passed each time, as it must, and link 2 refused each
one with exit 2:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Link 2
   * - AND2 ``_10419_`` changed to an OR2
     - exit 2, with ``_10419_`` named as the suspect cell
   * - enable of ``u_merge.g_side[0].g_entry[0].g_half[0].u_cg.u_icg_copy2`` moved to the next
       entry's enable (``_06175_``)
     - exit 2
   * - clock of the same copy moved to a leaf of ``reg_clk``
     - exit 2

None of the faults passed, but none gave exit 1 either. Once a difference is found, the tool no
longer takes the copies as their originals and reports them as unpaired, so a real fault in the
final netlist shows up as undecided rather than as a difference. The target fails in both cases.

Attempt 2, one step with the setting for copied clock gates
-----------------------------------------------------------

The one-step job was run once more on revision A with the same setting for copied clock gates, three
threads and a budget of 600 s, to see whether a single proof would do. It ended undecided (exit 2)
after 467 s, with 0 of 776 points compared and the same 119 copies listed without a partner. The
setting applies to registers that are paired by name, and the report's list of assumptions did not
include it.

A third attempt was not made, because attempt 1 proved both revisions. The tool's report suggested
another setting for registers that no reset sets, which was not tried. No open tool stood in for
any step.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Revision A
     - Revision B
   * - Round 1, one step (commit 72728c2)
     - undecided (exit 2), 1,071 s
     - undecided (exit 2), 1,150 s
   * - 1, two links (commit 143826b)
     - proved (exit 0), 4.3 s
     - proved (exit 0), 4.6 s
   * - 2, one step with the setting for copied clock gates
     - undecided (exit 2), 467 s of 600 s
     - not run, same netlist

The tool's own report lines of these runs stand in the tools folder, under the title "Equivalence
of the top's final netlist, report lines".

Left unchecked
--------------

- The scan paths, because ``scan_en`` is held at 0 in both links.
- Glitches on clocks and clears, and the crossings between ``clk`` and ``reg_clk``, because the
  control rule is off in both links.
- The latch state of the copied clock gates before their clock's first low phase, as stated above.
- The partitions, which are boxes here and were proved on their own in round 1.
