# Kopje-VXP

Kopje-VXP is the Morton-order voxel packer of an automotive lidar perception SoC. It takes a
tile-ordered point stream on a 64-bit AXI4-Stream, quantizes each point to an 11-bit Morton key,
sorts batches of 16 points by key, fills four SRAM bank partitions by read-modify-write and drains
them as a dense 16 x 16 x 8 voxel tile on a 256-bit AXI4-Stream, one voxel per cycle. It is built in
ASAP7 as four bank partitions (four 256x128 SRAMs each), one key-and-sort partition and a top, for
1.02 GHz (revision A) and then 1.0625 GHz and 1.125 GHz by timing ECO (revisions B and C). The
delivered layouts are layout revision 2 of each grade, A2, B2 and C2: a new layout of all layers
with every shape inside its die.

![Routed top level of A2: the band of top logic above banks 0 and 1, the key-and-sort partition and banks 2 and 3](runs/img/kopje_vxp_routed.png)

## Status

Release 1.3 is commit f650001, and every figure below comes from its release run, release-4: `make
signoff THREADS=4 SIGNOFF_JOBS=8 CHECK_THREADS=3 SIGNOFF_FLAGS=--release` on a fresh clone with an
empty build folder (sign-off command 1.6d, [runs/release.rst](runs/release.rst)). `make signoff`
exited with status 2, because the levels below marked FAIL failed.

A2 is signed off: SIGNOFF PASS with the release bars at every level, nothing open. A2 is a new
layout of all layers of revision A (1.02 GHz, a 0.9804 ns clock) from the frozen netlist, with the
core held back one row from the north and south die edges, so that every shape of every level lies
inside its die; the dies, the partitions' and SRAMs' places and every signal pin are those of the
released revision A ([runs/layout_rev2.rst](runs/layout_rev2.rst)). B2 (1.0625 GHz, 0.9412 ns) and
C2 (1.125 GHz, 0.8888 ns) are the unchanged timing ECO stages made on A2. Of those, only C2's
key-and-sort partition is signed off. Every other level of B2 and C2 equals A2 byte for byte, and
the sign-off's frozen check cannot judge a layout equal to its start ("frozen.start is the final
layout itself"): those levels give SIGNOFF FAIL on the 'tool:' rows of `signoff/pending` (frozen
and the changed-cell goal), with `make check-frozen-revb` and `-revc` standing in, and the tops also
on `levels`, which reads the partitions' verdicts. Every other check passed at every level, and the
hand-off views of all three were read back from the same build with every shape inside its die.
Releases 1.0, 1.1 and 1.2 stay at commits 359a7ac, 39d42c8 and f15e453: check one out and run `make
signoff` there.

| Level | Layout | Setup slack (SS) | Hold slack (FF) | Changed instances (at most 4%) | SLVT share (at most 35%) | Static IR drop (at most 1.5%) | Power | Verdict, run |
|---|---|---|---|---|---|---|---|---|
| `vxp_bank` | A2 | +191.6 ps | +14.4 ps | new layout | 1.0% | 0.33% | 14.10 mW | SIGNOFF PASS, release-4 |
| `vxp_keysort` | A2 | +105.2 ps | +10.3 ps | new layout | 2.1% | 0.41% | 3.09 mW | SIGNOFF PASS, release-4 |
| `kopje_vxp` | A2 | +240.4 ps | +10.4 ps | new layout | 3.3% (block 1.9%) | 0.34% | 63.11 mW | SIGNOFF PASS, release-4 |
| `vxp_bank` | B2 | +152.4 ps | +14.4 ps | 0 (0.00%) | 1.0% | 0.35% | 14.23 mW | FAIL on frozen and goals (tool rows), release-4 |
| `vxp_keysort` | B2 | +66.0 ps | +10.3 ps | 0 (0.00%) | 2.1% | 0.42% | 3.20 mW | FAIL on frozen and goals (tool rows), release-4 |
| `kopje_vxp` | B2 | +218.9 ps | +10.4 ps | 0 (0.00%) | 3.3% (block 1.9%) | 0.36% | 63.84 mW | FAIL on frozen, goals (tool rows) and levels, release-4 |
| `vxp_bank` | C2 | +100.0 ps | +14.4 ps | 0 (0.00%) | 1.0% | 0.37% | 14.42 mW | FAIL on frozen and goals (tool rows), release-4 |
| `vxp_keysort` | C2 | +17.8 ps | +9.6 ps | 14 (0.11%) | 2.2% | 0.45% | 3.36 mW | SIGNOFF PASS, release-4 |
| `kopje_vxp` | C2 | +167.1 ps | +10.4 ps | 0 (0.00%) | 3.3% (block 1.9%) | 0.37% | 64.94 mW | FAIL on frozen, goals (tool rows) and levels, release-4 |

Timing, drop (the worse rail), power and verdicts are the sign-off's own, from run release-4 with
the release bars at commit f650001; they equal those of runs signoff-7 to signoff-10 at commit
b060781. The changed instances come from the sign-off's frozen check at C2's key-and-sort partition
and from `make check-frozen-revb` and `-revc` elsewhere, and the SLVT share from `make checks-a2`,
`-revb` and `-revc`, all in the same run.

RTL freeze: commit 0a61763. The die outline is fixed at 362.88 x 192.51 um (ratio 1.88, long side
north). The main figures are kept in [runs/signoff.csv](runs/signoff.csv).

| Target (requirements) | Goal | A2 | B2 | C2 | Source |
|---|---|---|---|---|---|
| Core clock | 0.9804 ns (A), 0.9412 ns (B), 0.8888 ns (C) | setup slack +0.192 ns (bank), +0.105 ns (key-and-sort), +0.240 ns (top) | +0.152, +0.066, +0.219 ns | +0.100, +0.018, +0.167 ns | sign-off |
| Hold, SS and FF | no negative slack, 8 ps uncertainty | +14.4 ps, +10.3 ps, +10.4 ps | the same | +14.4 ps, +9.6 ps, +10.4 ps | sign-off |
| Flat timing across the hierarchy | no negative slack | setup +88.5 ps, hold +11.0 ps (func); +757.0 ps, +11.0 ps (shift) | +49.3, +11.0; +717.8, +11.0 ps | +10.1, +10.1; +665.4, +10.1 ps | `make checks-a2`, `-revb`, `-revc` |
| Changed instances of the ECO | at most 4% a level | new layout | none | 14 in the key-and-sort partition (0.11%), none elsewhere | sign-off frozen check, own comparison |
| SLVT share | at most 35% | 1.9% of the block | 1.9% | 1.9% | `make checks-a2` and the like |
| Tile period | at most 2,068 cycles | 2,050 cycles | 2,050 cycles | 2,050 cycles | workload run |
| Power, workload run at SS | no limit set | 63.11 mW in all | 63.84 mW | 64.94 mW | sign-off power |
| Static IR drop | at most 1.5% | 0.41% (key-and-sort VDD) | 0.42% | 0.45% | sign-off |
| Outline | about 2:1, long side north; fixed at RTL freeze | 362.88 x 192.51 um, 1.88 | the same | the same | sign-off goal |
| Shapes within the die | every level's GDS and LEF | none outside | none outside | none outside | `make check-die-shapes` in `make handoff`, run release-4 |
| Signal pins | those of the released revision A | equal at every level | equal to A2 | equal to A2 | `make check-pins`, sign-off frozen check, own comparison |
| Routing layers | partitions to M6, top to M7 | as set, no signal above | the same | the same | sign-off routing |
| Cells | about 109,000 placed (estimate) | 61,707 placed, 41,814 synthesized | the same | the same | flow |
| Scan | 16 chains | 16 chains flushed in the final netlists | the same | the same | `make flush-final` and the like |
| Equivalence of the final netlists | proved | sign-off equiv and rtl pass at every level | the same | the same | sign-off, [runs/equivalence.rst](runs/equivalence.rst) |

Open items and known weaknesses, one line each:

- Not signed off: the levels of B2 and C2 that the ECOs leave unchanged fail the frozen check with the release bars ('tool:' rows in `signoff/pending`), and the tops `levels`; `make check-frozen-revb` and `-revc` stand in ([runs/release.rst](runs/release.rst)).
- The frozen RTL's FIFO assertions fire from some random power-up states; the sign-off reads a patched copy ([runs/eco_revc.rst](runs/eco_revc.rst)).
- The project's own timing reads setup 0 to 22 ps worse than the sign-off ([runs/eco_revc.rst](runs/eco_revc.rst)).
- The partitions do not keep their port buffers from repair as the top does; their sign-off passes today ([runs/layout_rev2.rst](runs/layout_rev2.rst)).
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
| `make all` | A2: every level through floorplan, scan, grid, placement, clock tree, routing, fill and GDS |
| `make revb` | B2: the timing ECO of revision B on each level's A2 database, its views and its GDS, in `build/revb/` |
| `make revc` | C2: the same at 0.8888 ns, in `build/revc/` |
| `make a3`, `make b3`, `make c3` | A3, B3 and C3: the power recovery stage on each level of A2, B2 and C2, its views and its GDS, in `build/a3/` and the like |
| `make signoff` | A3, B3 and C3, a whole sign-off run of every level of each, the sign-off's power check on A2, B2 and C2, the power split, the scan flush of the final netlists, the project's own checks on each and `make check-pins`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-a2-LEVEL` | a whole sign-off run of one level of A2 (`signoff-revb-`, `-revc-`, `-a3-`, `-b3-`, `-c3-` for the others) |
| `make power-split` | each level's power by class, kind and threshold, from its last sign-off run, in `build/power_split/` |
| `make checks` | flat timing across the hierarchy, the level targets, the exception coverage and the four-state reset check, on A2 |
| `make checks-a3` | the same on A3 (`-b3`, `-c3`, and `checks-a2`, `-revb`, `-revc` for release 1.3's layouts) |
| `make handoff` | the hand-off views of A3, B3 and C3 in `build/handoff/`: the LEF and SS and FF models of every level, standalone SDC files by mode and corner, and the checks that read them back (`make handoff-check`), the die-shape check last; `HANDOFF_REVISIONS="A2 B2 C2"` for release 1.3's |
| `make check-die-shapes` | every shape of each level's GDS and LEF against its die, on A3, B3 and C3 (`DIE_SHAPES_BUILD=build` on A2 alone) |
| `make check-pins` | every level's final signal pins, in A2, A3, B3 and C3, against its list in `flow/pins/`, which holds the released revision A's |
| `make threshold-picture` | the picture of A3's partitions by threshold, `runs/img/threshold_a3.png` |
| `make flush` | the scan shift simulation through every chain (`make flush-final`, `-revb`, `-revc`, `-a3`, `-b3` and `-c3` on the final netlists) |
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
