Overflow mark ECO: A4, B4 and C4
================================

A4, B4 and C4 are A3, B3 and C3 with the overflow mark of ``vx_tdata[245]`` added as a functional
ECO on their routed databases. The RTL, testbench and cases of the mark are patches and generated
files in ``eco/overflow`` (change, review, tests and mutants in its ``README.rst`` and
``tests.rst``), so the frozen sources still build and judge A3, B3 and C3. The key-and-sort
partition does not change, and each revision delivers its start's, signed off under the start's
configuration.

The stage
---------

``make synth-overflow`` resynthesizes the bank and the top from the patched RTL. Against the
start's netlist the new netlists have 6 registers more in the bank and 16 in the top, and none
fewer. ``scripts/eco_patch.py`` copies the fan-in cone of every new register and of every output
port that reaches one back to the start's registers, ports, SRAMs and partitions, and writes it as
a patch. ``flow/overflow.tcl`` applies it to the start's routed database:

- Each new cell takes LVT and the smallest allowed drive of its function. Each start net that the
  cones read is tapped once, through a BUFx2 beside its driver.
- The new cells are placed at the mean of the pins they connect and legalized with every start
  cell locked, after the fill has been taken out. No start cell moves.
- Each new register joins the nearest leaf of its own clock gate's branch (the leaf of the start
  register nearest to it) and goes into the scan chain just ahead of that register, on the same
  leaf. The tree's buffers and gates keep their cells and places.
- The bank gets ``drn_overflow`` on M5 at x 48.780 um of its north edge, the drain edge, on the free
  track beside ``drn_data[52]``, with a BUFx3 port buffer. The top reconnects the port buffer of
  ``vx_tdata[245]`` from its tie net to the new main register's cone, and reads the bank from the
  DEF with the bank's new view.
- The router routes the new nets and the start nets that gained or lost a pin, incrementally, and
  the fill goes back. The stage writes the database, DEF, netlist and extraction, and the new chain
  lists. The bank's LEF and SS, TT and FF models are written again, and the top reads them.

.. list-table:: Cells added, every revision alike
   :header-rows: 1

   * - Level
     - Registers
     - Logic
     - Tap buffers
     - Port buffers
     - All
   * - bank (each of four)
     - 6
     - 21
     - 9
     - 1
     - 37
   * - top
     - 16
     - 43
     - 10
     - 0
     - 69

The placement is the same in A4, B4 and C4, since A3, B3 and C3 share A2's placement: at most
4.7 um (bank) and 6.5 um (top) from the targets, 0 router markers at every level. The bank's chains
0 and 1 grow from 908 to 909 and 913 flops, and the top's chains 12, 13 and 14 from 1,497 and 1,498
to 1,502, 1,502 and 1,504 (``build/a4/*/place/scan_chains.txt``). ``runs/img/eco_overflow_a4.png``
shows the new cells of A4 on A3 (``make overflow-picture``).

Runs
----

Run overflow-1, the first A4, read the start nets straight from the copied gates. A merge select
net (``u_merge.g_pair[1].u_pair.turn``) took four new loads, 2.9 fF in all, and the top's sign-off
setup slack fell from +36.7 to +19.6 ps (``--only slack``). The project's flat check failed at
-12.9 ps on the same paths::

    flat: setup WNS -12.9 ps, TNS -16.6 ps
    u_merge.g_pair[1].u_pair.turn$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)  fanout 7 -> 11, 3.95 -> 6.89 fF

Run overflow-2 tapped each start net through one buffer at its driver. The flat check then passed
at +3.0 ps, but its clock arrived 5 ps later at every register of the top, the unchanged key-and-sort
partition and the ``reg_clk`` domain included. The top is read from its DEF, which carries no
``set_layer_rc`` values, and the stage's extraction read the unchanged nets 15 to 50% more
resistive than A3's (``reg_clk`` 60.9 against 92.7 ohm). Run overflow-3 sources the platform's
values after the DEF, as the layout stages do: flat setup +7.2 ps at SS and hold +9.0 ps at FF,
and the clock arrives as in A3 (mean 310.6 against 310.5 ps). The sign-off's setup slack of the top
is then +28.6 ps. B4 and C4 are built by the same stage.

The remaining cost of the taps is on the merge's select nets, which carry one tap each
(``u_merge.g_pair[0].u_pair.read_ptr[0]`` 0.6 fF more). The top's setup slack at the sign-off falls
by 8.1, 3.5 and 9.2 ps in A4, B4 and C4 (to +28.6, +23.8 and +20.7 ps), still above the layout
stages' margin of 10 ps, and the flat setup slack by 4.5, 5.7 and 0.0 ps (to +7.2, +7.4 and
+10.0 ps). The banks lose 0.1 ps at the sign-off.

Results
-------

The figures below come from the whole sign-off runs signoff-14 to signoff-16 (A3, B3 and C3 on the
working build, equal to release 1.4's layouts) and signoff-17 to signoff-22 (A4, B4 and C4, with
``--record``), from the project's flat check of each build (``make checks-a4`` and the like) and
from ``make eco-paths-a4`` and the like for the paths through the new cells.

.. include:: eco_overflow_table.rst

The tables are generated by ``make overflow-table`` (``scripts/eco_table.py``) from the reports
of those runs.

Other checks of A4, B4 and C4:

- The scan flush passes every chain at its new length (``make flush-final-a4`` and the like).
- ``make check-pins`` passes with revision 4's list of the bank, revision A's with ``drn_overflow``
  (``flow/pins/overflow/vxp_bank.pins``). With the new pin moved one M5 track east in a copy of
  A4's DEF it fails::

      drn_overflow: drn_overflow OUTPUT M5 48876 168438 -12 -42 12 42 N against drn_overflow OUTPUT M5 48780 168438 -12 -42 12 42 N
      pin_list: FAILED, 1 pins differ

- The reset check from unknown states passes on the patched RTL (``RESET X PASS``), the level
  checks pass 10 of 10, and the reset bound through the clear arcs keeps +30.1 ps on A4.
- The sign-off's frozen check keeps outline, placement and clock tree at the bank, with the six
  new registers as the tree's only new sinks. It counts the new pin as a changed pin, so ports,
  pins and pin order are left out there. The top keeps ports, pins, pin order, outline,
  placement and clock tree, with its 16 new registers as the exception.

Mutants and coverage of the new logic
-------------------------------------

The sign-off's mutant draw of the patched RTL (runs signoff-17 to signoff-22, the same draw at each
revision) holds one mutant in the new logic, ``u_drain.g_queue[1].stored_overflow`` stuck at 1 in
the bank, which is caught. The six hand-made mutants of the mark in ``eco/overflow/mutants``
(``tests.rst``) are all caught by the top's bench, in 10 to 12 of its 12 runs. The bank's bench
catches the three that reach the bank. The bank draw's two survivors, 90 and 109, are in the
buffer control's clear and write enables, which the change does not touch. Coverage of the patched
RTL by the top's bench leaves no line or branch of the bank uncovered. At the top, one line is left:
the default item of ``vxp_regport``, which the change does not touch (``coverage/uncovered.txt``
of runs signoff-17 and signoff-18).

The power recovery's misses
---------------------------

C3's logic power (2.95% below C2, against 3%) and the logic leakage of A3, B3 and C3 (31 to 33%
below their starts, against half) stand in ``signoff/pending`` under the keys
``power-recovery-c3-logic-power`` and ``power-recovery-logic-leakage``, which have no colon because
the figures are the project's own, with the best figure and its limit. A whole run of
``vxp_keysort-a3`` with ``--release`` and these rows in place (run release-pending-1) ended with
SIGNOFF PASS. The command printed nothing about the rows, and its lock check reported
``0 pending rows are not on the locked list``. The rows stay.

Not run or not met
------------------

- The layouts' own power estimate was not run. The power rows above are the sign-off's, on the
  workload run of the patched bench.
- A hold fix was not needed: the new paths keep at least +15.0 ps of hold slack at FF.
- The bank's pin is placed by the stage from its coordinates, not by the pin placer.
