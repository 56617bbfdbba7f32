# Kopje-VXP

Kopje-VXP is the Morton-order voxel packer of an automotive lidar perception SoC. It takes a
tile-ordered point stream on a 64-bit AXI4-Stream, quantizes each point to an 11-bit Morton key,
sorts batches of 16 points by key, fills four SRAM bank partitions by read-modify-write and drains
them as a dense 16 x 16 x 8 voxel tile on a 256-bit AXI4-Stream, one voxel per cycle. It is built in
ASAP7 as four bank partitions (four 256x128 SRAMs each), one key-and-sort partition and a top, for
1.02 GHz (revision A) and then 1.0625 GHz and 1.125 GHz by timing ECO (revisions B and C). The
delivered layouts are metal revision 1 of each grade: A1, B1 and C1.

![Routed top level: the band of top logic above banks 0 and 1, the key-and-sort partition and banks 2 and 3](runs/img/kopje_vxp_routed.png)

## Status

Release 1.2 is commit f15e453. Run release-3 built it from a fresh clone with an empty build folder
and ran `make signoff THREADS=4 SIGNOFF_JOBS=8 CHECK_THREADS=3 SIGNOFF_FLAGS=--release` with the
sign-off command 1.6d: a whole sign-off of every level of the delivered layouts A1, B1 and C1, then
the scan flush and the project's own checks on each ([runs/release.rst](runs/release.rst)). The
commits after f15e453 change documents, records and the order of the hand-off checks only.

The delivered layouts are metal revision 1 of each speed grade. A1 is revision A (1.02 GHz, a
0.9804 ns clock) with the top's M7 supply straps and supply pins cut back to the die by a
metal-only ECO (no partition shape could be cut without cutting the outer rows' supply), and B1 (1.0625 GHz, 0.9412 ns) and C1 (1.125 GHz, 0.8888 ns) are the timing ECOs of revisions B and
C made on A1 ([runs/eco_metal.rst](runs/eco_metal.rst)). `make signoff` no longer judges the
unfixed revision A. Its record is release 1.1 (commit 39d42c8, run release-2), where it gave
SIGNOFF PASS at every level.

Only C1's key-and-sort partition is signed off (SIGNOFF PASS). Every other level of A1, B1 and C1
meets every limit that the sign-off judges but gives SIGNOFF FAIL with the release bars:

- The partitions that no ECO changes (both in A1 and B1, the bank in C1) stop on the frozen check,
  which cannot judge a layout equal to its start ("frozen.start is the final layout itself"), and
  the changed-cell goal then has no figure. These stand as 'tool:' rows in `signoff/pending`, and
  `make check-frozen-a1`, `-revb` and `-revc` stand in.
- The top of each revision passes its own frozen check and goals, and fails on `levels`, which
  reads those partitions' verdicts. The tops of B1 and C1 also failed `record`, on a figure that
  the frozen check now measures there and that was added to `runs/signoff.csv` after the run.

`make signoff` exits with status 2 (the recipe returns 1 after running everything, and make reports
`Error 1`), for as long as a 'tool:' row stands.

| Level | Layout | Setup slack (SS) | Hold slack (FF) | Changed instances (at most 4%) | SLVT share (at most 35%) | Static IR drop (at most 1.5%) | Power | Verdict with the release bars |
|---|---|---|---|---|---|---|---|---|
| `vxp_bank` | A1 | +144.5 ps | +12.3 ps | 0 | 0.4% | 0.31% | 14.13 mW | FAIL on frozen and goals (tool rows) |
| `vxp_keysort` | A1 | +89.7 ps | +12.1 ps | 0 | 2.2% | 0.25% | 3.04 mW | FAIL on frozen and goals (tool rows) |
| `kopje_vxp` | A1 | +207.6 ps | +9.9 ps | 0 | 2.9% (block 1.6%) | 1.37% | 63.27 mW | FAIL on levels |
| `vxp_bank` | B1 | +105.3 ps | +12.3 ps | 0 (0.00%) | 0.4% | 0.32% | 14.26 mW | FAIL on frozen and goals (tool rows) |
| `vxp_keysort` | B1 | +50.5 ps | +12.1 ps | 0 (0.00%) | 2.2% | 0.26% | 3.14 mW | FAIL on frozen and goals (tool rows) |
| `kopje_vxp` | B1 | +173.1 ps | +9.9 ps | 0 (0.00%) | 2.9% (block 1.6%) | 1.41% | 64.00 mW | FAIL on levels and record |
| `vxp_bank` | C1 | +52.9 ps | +12.3 ps | 0 (0.00%) | 0.4% | 0.34% | 14.46 mW | FAIL on frozen and goals (tool rows) |
| `vxp_keysort` | C1 | +16.3 ps | +11.1 ps | 51 (0.30%; the sign-off's goal 0.40%) | 2.5% | 0.27% | 3.30 mW | SIGNOFF PASS |
| `kopje_vxp` | C1 | +120.7 ps | +9.9 ps | 0 (0.00%) | 2.9% (block 1.7%) | 1.47% | 65.12 mW | FAIL on levels and record |

Timing, drop (the worse rail), power and verdicts are the sign-off's own, from run release-3 at
commit f15e453. They equal release 1.1's figures of revisions A, B and C, since the metal-only ECO
changed no cell and no signal wire. The changed instances come from the sign-off's frozen check at
the tops and C1's key-and-sort partition and from `make check-frozen-a1`, `-revb` and `-revc` at the
other partitions, and the SLVT share from `make checks-a1`, `-revb` and `-revc`. The record failure
at the tops of B1 and C1 is a figure missing from `runs/signoff.csv`, added after the run in commit
6c2df8a ([runs/release.rst](runs/release.rst)).

RTL freeze: commit 0a61763. The die outline is fixed at 362.88 x 192.51 um (ratio 1.88, long side
north). The main figures are kept in [runs/signoff.csv](runs/signoff.csv).

| Target (requirements) | Goal | A1 | B1 | C1 | Source |
|---|---|---|---|---|---|
| Core clock | 0.9804 ns (A), 0.9412 ns (B), 0.8888 ns (C) | setup slack +0.144 ns (bank), +0.090 ns (key-and-sort), +0.208 ns (top) | +0.105 ns, +0.051 ns, +0.173 ns | +0.053 ns, +0.016 ns, +0.121 ns | sign-off |
| Hold, SS and FF | no negative slack, 8 ps uncertainty | +12.3 ps, +12.1 ps, +9.9 ps | +12.3 ps, +12.1 ps, +9.9 ps | +12.3 ps, +11.1 ps, +9.9 ps | sign-off |
| Flat timing across the hierarchy | no negative slack | setup +74.4 ps, hold +9.7 ps (func); +845.5 ps, +9.7 ps (shift) | +35.2 ps, +9.7 ps; +806.3 ps, +9.7 ps | +9.5 ps, +9.7 ps; +753.9 ps, +9.7 ps | `make checks-a1` and the like |
| Changed instances of the ECO | at most 4% a level | none (supply shapes only) | none | 51 in the key-and-sort partition (0.30%), none elsewhere | sign-off frozen check, own comparison |
| SLVT share | at most 35% | 1.6% of the block | 1.6% | 1.7% | `make checks-a1` and the like |
| Tile period | at most 2,068 cycles | 2,050 cycles | 2,050 cycles | 2,050 cycles | workload run |
| Power, workload run at SS | no limit set | 63.27 mW in all | 64.00 mW | 65.12 mW | sign-off power |
| Static IR drop | at most 1.5% | 1.37% (top VDD) | 1.41% | 1.47% | sign-off |
| Outline | about 2:1, long side north; fixed at RTL freeze | 362.88 x 192.51 um, 1.88 | the same | the same | sign-off goal |
| Routing layers | partitions to M6, top to M7 | as set, no signal above | the same | the same | sign-off routing |
| Cells | about 109,000 placed (estimate) | 62,859 placed, 41,814 synthesized | the same | 62,862 placed | flow |
| Scan | 16 chains | 16 chains flushed in the final netlists | the same | the same | `make flush-final-a1` and the like |
| Equivalence of the final netlists | proved | sign-off equiv and rtl pass at every level; the netlists equal those that the equivalence tool proved | the same | the same | sign-off, [runs/equivalence.rst](runs/equivalence.rst) |

Open items and known weaknesses, one line each:

- Not signed off: the partitions that no ECO changes stop on the frozen check ('tool:' rows), and the tops on `levels` ([runs/release.rst](runs/release.rst)).
- Shapes past the die: the outer rails, their via stacks and the cells' own drawing stand up to 23 nm past the north and south edges; `make handoff-check-die-shapes` fails ([runs/eco_metal.rst](runs/eco_metal.rst)).
- The frozen RTL's FIFO assertions fire from some random power-up states; the sign-off reads a patched copy ([runs/eco_revc.rst](runs/eco_revc.rst)).
- The project's own timing reads setup 0 to 22 ps worse than the sign-off ([runs/eco_revc.rst](runs/eco_revc.rst)).
- The top's VDD drop in C1 is 1.47% against 1.5%; a faster grade needs a denser top grid ([runs/eco_revc.rst](runs/eco_revc.rst)).
- The SRAM has no layout and a typical view only: its figures are estimates and it is a black box in DRC and LVS ([doc/specification.rst](doc/specification.rst)).
- The reset bound from `reg_rst_n` is not met at the register port outputs when the clear arcs are timed ([runs/exceptions.rst](runs/exceptions.rst)).
- The voxel word's overflow flag is seen at no port ([doc/interface.rst](doc/interface.rst)).
- The top's equivalence in two links assumes clock gate copies power up like their original ([runs/equivalence.rst](runs/equivalence.rst)).
- The timing models leave out the 5 ns bound on `scan_out` ([runs/handoff.rst](runs/handoff.rst)).
- The port budgets count from the mean clock arrival at the registers ([doc/integration.rst](doc/integration.rst)).
- The placed size is well under the estimate of 109,000 cells ([doc/specification.rst](doc/specification.rst)).
- Surviving mutants are listed with their reasons ([runs/mutants.rst](runs/mutants.rst)).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at every level, synthesizes
every level, takes the bank partition through global placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), proves the
placed bank equal to its RTL, runs the early sign-off checks on every level and holds the placed
bank to its floorplan and scan targets.

| Command | What it builds |
|---|---|
| `make synth` | the synthesized netlist of every level in `build/LEVEL/synth/` |
| `make all` | revision A: every level through floorplan, scan, grid, placement, clock tree, routing, fill and GDS |
| `make a1` | A1: the metal-only ECO stage on each level's revision A database, its views and its GDS, in `build/a1/` |
| `make revb` | B1: the timing ECO of revision B on each level's A1 database, its views and its GDS, in `build/revb/` |
| `make revc` | C1: the same at 0.8888 ns, in `build/revc/` |
| `make signoff` | A1, B1 and C1, a whole sign-off run of every level of each, the scan flush of each one's final netlists and the project's own checks on each; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make checks` | flat timing across the hierarchy, the level targets, the exception coverage and the four-state reset check, on revision A |
| `make checks-a1` | the same on A1, with the frozen comparison of the levels that the sign-off cannot judge (`make checks-revb` on B1, `make checks-revc` on C1) |
| `make handoff` | the hand-off views of A1, B1 and C1 in `build/handoff/`: the LEF and SS and FF models of every level, standalone SDC files by mode and corner, and the checks that read them back (`make handoff-check`), the die-shape check last |
| `make check-die-shapes` | every shape of each level's GDS and LEF against its die, on A1, B1 and C1 (`DIE_SHAPES_BUILD=build` on revision A) |
| `make flush` | the scan shift simulation through every chain (`make flush-final`, `make flush-final-a1`, `make flush-final-revb` and `make flush-final-revc` on the final netlists) |
| `make -o FILE equiv-chain-kopje_vxp EQUIV_NETLIST=FILE` | the top's final netlist proved equal to the RTL in two links through the synthesized netlist |
| `make sim-all` | every testbench run in the project's simulator |
| `python3 model/gen_cases.py` | the test cases in `tests/cases/` from the reference model |

A stage is redone only when the content of its inputs, script or settings changes. Point `build/`
at a folder with room for a few GB before you start.

The project needs these installed tools: the sign-off command `signoff`, which is the project's
sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator and KLayout. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its units, clocking, floorplan, revisions B and C and sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and every outcome seen at the pins
- [doc/design_review.rst](doc/design_review.rst): the review findings and the run that covers each
- [doc/budgets.rst](doc/budgets.rst): the partition port budgets
- [doc/integration.rst](doc/integration.rst): what the SoC must provide around the block, and the hand-off views
- [runs/](runs/): the runs table and a record of each run that decided something
