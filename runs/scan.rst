Scan chains
===========

Every scan flop of a level is stitched into its chains inside the placement stage, right after the
first global placement, by ``flow/stitch.tcl``. At that point every flop has a location, and the
repair and legalization that follow treat the new scan nets like any other net. The scan swap
before it leaves all scan inputs on one dont-touch tie net, and the stitch clears that mark,
moves every scan input onto its chain and removes the tie.

Chains
------

The flops of each level are sorted by the clock port that reaches their clock pin, through the
clock gates. Each clock domain gets its own chains, so no chain crosses a domain, and a partition's
chains stay inside the partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Chains
   * - ``vxp_bank``
     - ``clk``
     - 2, on the bank's own ``scan_in[1:0]`` and ``scan_out[1:0]`` (0 and 1 to 6 and 7 at the top)
   * - ``vxp_keysort``
     - ``clk``
     - 4, on its own ``scan_in[3:0]`` and ``scan_out[3:0]`` (8 to 11 at the top)
   * - ``kopje_vxp``
     - ``clk``
     - 3, on ``scan_in[14:12]`` and ``scan_out[14:12]``
   * - ``kopje_vxp``
     - ``reg_clk``
     - 1, on ``scan_in[15]`` and ``scan_out[15]``

A domain is cut along the long side of its flops' bounding box into as many groups as it has
chains, with equal flop counts. Each group is threaded in stripes that run along its long side,
every other stripe reversed. The stripe pitch is about sqrt(3 A / n) for n flops in an area A,
which keeps the sum of hops near its least. Of the four ways to run the stripes, the one that
starts nearest the chain's ``scan_in`` pin and ends nearest its ``scan_out`` pin is taken, and the
groups are given the port pairs that suit them best.

The two stages of a synchronizer (``u_cdc.u_sync_*.stage1`` and ``stage2``) are kept together, first
stage ahead. A chain therefore never ends on a first stage, and a first stage drives only its own
second stage, with its data and scan inputs. The four reset synchronizer flops have an asynchronous
reset and no scan twin, and stay off the chains.

The last flop drives ``scan_out`` through a ``BUFx2`` placed beside it. Without the buffer the port's
load hung on the flop's functional output, and the bank's worst path (``drn_data[44]``) lost 43 ps.
The tie cell or constant buffer that synthesis left on each ``scan_out`` is removed.

The stitch prints each chain, and lists the flops of every chain in order in
``build/LEVEL/place/scan_chains.txt``::

    scan: chain 0 on clk, 908 flops, 1184 um from scan_in[0] to scan_out[0]
    scan: chain 1 on clk, 908 flops, 1314 um from scan_in[1] to scan_out[1]
    scan: 1816 flops stitched, tie removed, chains in build/vxp_bank/place/scan_chains.txt

The flow stops if a flop is clocked from a port that has no chain, if a synchronizer stage has no
partner, or if any scan input is still tied after the stitch.

Flush
-----

Run ``make flush`` to shift a known pattern through every chain of every level, or
``make flush-LEVEL`` for one level. The flush reads the netlist that the placement stage writes
(``build/LEVEL/place/place.v``) and the chain listing, and keeps its files in
``build/LEVEL/flush/``. At the top it reads the partitions' netlists as well, so that chains 0 to 11
run through the real partitions and the top's flush covers all 16 chains. ``make flush-final`` and
``make flush-final-LEVEL`` do the same on the final netlist (``build/LEVEL/final.v``), after the
clock tree, routing and fill, in ``build/LEVEL/flush/final/``. ``make flush-final-revb`` flushes
revision B's final netlists in ``build/revb/LEVEL/flush/final/``, with the chain listing of the
revision A placement that the ECO starts from.

The cell models are written from the kit's Liberty at the SS corner (functions and flip-flop groups),
with a behavioural model of the clock gate. The SRAMs take the project's own model. The testbench
holds ``scan_en`` high and every other input low. It runs both clocks at the shift period of 10 ns,
with ``reg_clk`` 3 ns behind ``clk``. On every falling edge it prints ``scan_out`` and drives the next
random bit of each chain. After n shifts the output of a chain of length L must be the input of
shift n - L + 1, inverted when L is odd, because every ``SDFH`` flop inverts. The flush shifts 128
bits more than the longest chain, checks every bit from shift L - 1 on, and fails on any difference,
on an X, or on a simulation that does not finish. A failing chain is reported with the length and
inversion that would explain its outputs, if any does.

Results
-------

Placement of every level from the current netlists, stitched as above. The wire is
the sum of the Manhattan distances from ``scan_in`` through the flops to ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
     - Wire (um)
   * - ``vxp_bank``
     - 0
     - ``clk``
     - 908
     - 1,184
   * - ``vxp_bank``
     - 1
     - ``clk``
     - 908
     - 1,314
   * - ``vxp_keysort``
     - 0
     - ``clk``
     - 1,099
     - 1,195
   * - ``vxp_keysort``
     - 1
     - ``clk``
     - 1,099
     - 1,656
   * - ``vxp_keysort``
     - 2
     - ``clk``
     - 1,100
     - 1,432
   * - ``vxp_keysort``
     - 3
     - ``clk``
     - 1,099
     - 1,202
   * - ``kopje_vxp``
     - 12
     - ``clk``
     - 1,497
     - 2,067
   * - ``kopje_vxp``
     - 13
     - ``clk``
     - 1,498
     - 2,231
   * - ``kopje_vxp``
     - 14
     - ``clk``
     - 1,497
     - 2,036
   * - ``kopje_vxp``
     - 15
     - ``reg_clk``
     - 394
     - 1,127

Every flush passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Shifts
     - Result
     - Run time (s)
   * - ``vxp_bank``
     - 2
     - 1,036
     - 2 passed
     - 5
   * - ``vxp_keysort``
     - 4
     - 1,228
     - 4 passed
     - 6
   * - ``kopje_vxp`` with its partitions (about 44,000 cells)
     - 16
     - 1,626
     - 16 passed
     - 10

The final netlists of both partitions passed as well, in 5 s each, so the chains survive the
clock tree, hold repair and routing. The top has no final netlist yet.

The stitch itself takes under 0.1 s a level, and the whole placement stage about 5 s. The
simulator ran with 4 threads.

A broken chain
~~~~~~~~~~~~~~

The flush script takes ``--break-chain N``, which ties low the scan input of the middle flop of
chain N in a copy of the netlist and runs in ``build/LEVEL/flush/broken/``. To repeat the check, run
the script by hand with that option and the ``--simulator`` command that ``make flush-vxp_bank``
prints. On the bank's chain 1 it failed as it should, with exit status 1::

    scan_flush: chain 1 broken at u_drain.g_queue[0].stored[95]$_DFF_P_, its scan input tied low
    scan_flush: PASS chain 0, 908 flops, 129 bits out true
    scan_flush: FAIL chain 1, 908 flops: 68 of 129 bits wrong, first at shift 907 (0), no chain length explains the outputs
    1 passed, 1 failed

At the top, chain 13 broken the same way failed with 71 of 129 bits wrong, and chain 9, broken
inside the key-and-sort partition's netlist, with 268 of 528.

Timing
------

The scan input of each flop now loads the output of the flop ahead of it. Setup at placement, at
SS with ideal clocks, on the same grid databases with and without the stitch:

.. list-table::
   :header-rows: 1

   * - Level
     - WNS unstitched (ps)
     - WNS stitched (ps)
   * - ``vxp_bank``
     - +163.0
     - +156.1
   * - ``vxp_keysort``
     - +71.9
     - +65.0
   * - ``kopje_vxp``
     - +315.0
     - +310.0

The key-and-sort partition's worst path starts at
``u_bitonic.g_stage[3].g_rank.g_group[3].group_q[48]``, whose ``QN`` load grew from 0.70 to 1.58 fF
with the next flop's scan input. That costs 7 ps on the flop and 3 ps on the inverter after it. The
partition keeps 65 ps, more than the 40 ps that the revision B ECO needs. Hold did not change.

In shift mode (the shift constraints, FF corner, ideal clocks) the closest flop-to-flop hop keeps
+13.1 to +14.9 ps of hold at every level. The flow's hold repair works on the func constraints, where
``scan_en`` is held low, so it does not aim at the shift hops. A rough look at the final partitions,
with propagated clocks and placement estimates, still found every flop-to-flop hop at +10 ps or
more. The sign-off's shift mode is the real judge of hold on the chains and on the scan ports.

The partitions' views now carry a setup check on ``scan_in`` against ``clk``. At the top only the
``set_max_delay`` from the scan ports reaches those 12 pins, which the endpoint check does not count
as a constraint, so the top's settings waive them (``u_*/scan_in*``). The views also carry arcs to
``scan_out`` now, so the top no longer needs to waive its own scan outputs. The sign-off's early
runs count the partitions' own scan ports as constrained.

Open items
----------

Since the first stitched runs, the pending rows for the early exception checks have gone (the
pending list is empty), the sign-off's crossings check passed on the final netlists of every level
in run signoff-2, and ``make flush-final`` passed all 16 chains of the final netlists (see the
checks record). In run flush-revb (commit 7c0afc0) ``make flush-final-revb`` passed all 16 chains of
revision B's final netlists, and the same flush with one chain tied in the middle
(``--break-chain 1``) failed that chain. One weakness stays:

- The flush finds the partitions' chains at the top by their numbers in the interface, not by the
  instances that carry them. It proves that each chain runs from its own ``scan_in`` to its own
  ``scan_out``, but not which bank carries chains 2 and 3, since all bank chains are equally long.
