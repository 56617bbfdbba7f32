# Kopje-VXP

Kopje-VXP is the Morton-order voxel packer of an automotive lidar perception SoC. It takes a
tile-ordered point stream on a 64-bit AXI4-Stream, quantizes each point to an 11-bit Morton key,
sorts batches of 16 points by key, fills four SRAM bank partitions by read-modify-write and drains
them as a dense 16 x 16 x 8 voxel tile on a 256-bit AXI4-Stream, one voxel per cycle. It is built in
ASAP7 as four bank partitions (four 256x128 SRAMs each), one key-and-sort partition and a top, for
1.02 GHz (revision A) and then 1.0625 GHz and 1.125 GHz by timing ECO (revisions B and C). The
delivered layouts are A3, B3 and C3: the layouts A2, B2 and C2 of release 1.3 with their power
recovered in place, a change of implants and cell sizes on the same placement and routing.

![Routed top level of A2: the band of top logic above banks 0 and 1, the key-and-sort partition and banks 2 and 3](runs/img/kopje_vxp_routed.png)

## Status

Release 1.4 is commit 7df4b16. It delivers A3, B3 and C3. Run release-5 built it from a clean
checkout with an empty build folder: `make signoff THREADS=4 SIGNOFF_JOBS=8 CHECK_THREADS=3
SIGNOFF_FLAGS=--release` exited with status 0 after 2 h 21 min, with SIGNOFF PASS under the release
bars at every level of A3, B3 and C3 (sign-off command 1.6d, [runs/release.rst](runs/release.rst)).
The figures below come from that run, and the A2, B2 and C2 figures from run release-4 of release
1.3 (commit f650001). The records after 7df4b16 (up to this README's commit) change no design file;
one fixes the power split's block figure of a start (commit 7212be6). Earlier releases are built at their own
commits: 1.0 at 359a7ac, 1.1 at 39d42c8, 1.2 at f15e453 and 1.3 at f650001.

A scripted stage swaps logic cells and repair buffers to RVT, downsizes them within their outlines
and routes the downsized cells' nets again, while every path keeps 10 ps of setup slack; registers,
clock cells and port buffers are not touched ([doc/specification.rst](doc/specification.rst),
Power recovery). The sign-off's frozen check judges every level against its A2, B2 or C2 start.

| Level | Layout | Setup slack (SS) | Hold slack (FF) | Power | Logic leakage | Changed instances: timing ECO / power stage | SLVT share (at most 35%) | Static IR drop (at most 1.5%) | Verdict, run |
|---|---|---|---|---|---|---|---|---|---|
| `vxp_bank` | A3 | +13.9 ps | +13.4 ps | 14.03 mW | 0.072 mW | none / 4683 | 0.2% | 0.33% | SIGNOFF PASS, release-5 |
| `vxp_keysort` | A3 | +28.1 ps | +9.0 ps | 2.92 mW | 0.185 mW | none / 10975 | 1.5% | 0.38% | SIGNOFF PASS, release-5 |
| `kopje_vxp` | A3 | +36.7 ps | +8.8 ps | 62.35 mW | 0.211 mW | none / 10476 | 2.5% (block 1.2%) | 0.31% | SIGNOFF PASS, release-5 |
| `vxp_bank` | B3 | +11.2 ps | +13.3 ps | 14.15 mW | 0.072 mW | 0 / 4662 | 0.3% | 0.35% | SIGNOFF PASS, release-5 |
| `vxp_keysort` | B3 | +23.5 ps | +9.0 ps | 3.03 mW | 0.189 mW | 0 / 10723 | 1.8% | 0.39% | SIGNOFF PASS, release-5 |
| `kopje_vxp` | B3 | +27.3 ps | +8.8 ps | 63.07 mW | 0.211 mW | 0 / 10464 | 2.5% (block 1.3%) | 0.32% | SIGNOFF PASS, release-5 |
| `vxp_bank` | C3 | +16.6 ps | +13.4 ps | 14.35 mW | 0.073 mW | 0 / 4604 | 0.5% | 0.37% | SIGNOFF PASS, release-5 |
| `vxp_keysort` | C3 | +15.7 ps | +9.5 ps | 3.22 mW | 0.194 mW | 14 (0.11%) / 10419 | 1.9% | 0.43% | SIGNOFF PASS, release-5 |
| `kopje_vxp` | C3 | +29.9 ps | +8.8 ps | 64.21 mW | 0.212 mW | 0 / 10449 | 2.6% (block 1.5%) | 0.34% | SIGNOFF PASS, release-5 |

Timing, drop (the worse rail), power and verdicts are the sign-off's own. Leakage is the logic's,
SRAMs left out, from the power split of the same run's files. Changed instances are the timing
ECO's (own comparison and the sign-off's frozen check at release 1.3) and the power stage's (the
sign-off's frozen check), and the SLVT share comes from `make checks-a3` and the like in the same
run.

RTL freeze: commit 0a61763. The die outline is fixed at 362.88 x 192.51 um (ratio 1.88, long side
north). The main figures are kept in [runs/signoff.csv](runs/signoff.csv).

| Target (requirements and the power recovery's) | Goal | A3 (against A2) | B3 (against B2) | C3 (against C2) | Source |
|---|---|---|---|---|---|
| Core clock | 0.9804 ns (A), 0.9412 ns (B), 0.8888 ns (C) | setup slack +13.9, +28.1, +36.7 ps (bank, key-and-sort, top) | +11.2, +23.5, +27.3 ps | +16.6, +15.7, +29.9 ps | sign-off, release-5 |
| Power stage's setup margin | at least 10 ps in both modes at SS | met at every level | met | met | sign-off |
| Hold, SS and FF | no negative slack, 8 ps uncertainty | +13.4, +9.0, +8.8 ps at FF | +13.3, +9.0, +8.8 ps | +13.4, +9.5, +8.8 ps | sign-off, release-5 |
| Flat timing across the hierarchy | no negative slack | setup +11.7 ps at SS, hold +9.0 ps at FF (func); +699.2, +9.0 ps (shift) | +13.1, +9.0; +682.4, +9.0 ps | +10.0, +9.0; +646.1, +9.0 ps | `make checks-a3` and the like |
| Logic power (the sign-off's power less 2.5 mW a SRAM) | at least 3% less | 23.11 to 22.35 mW, 3.29% less | 23.84 to 23.07 mW, 3.21% less | 24.94 to 24.21 mW, 2.95% less (missed) | sign-off power, [runs/power.rst](runs/power.rst) |
| Logic leakage at SS | at least half less | 1.019 to 0.683 mW, 33% less (missed) | 1.019 to 0.690 mW, 32% less (missed) | 1.020 to 0.700 mW, 31% less (missed) | `make power-split` |
| Block power, workload run at SS | no level's power rises | 63.11 to 62.35 mW, every level lower | 63.84 to 63.07 mW, every level lower | 64.94 to 64.21 mW, every level lower | sign-off power |
| Changed instances | timing ECO at most 4% a level; power stage within its frozen table | power stage 4,683, 10,975 and 10,476 | ECO none; stage 4,662, 10,723, 10,464 | ECO 14 in the key-and-sort partition (0.11%); stage 4,604, 10,419, 10,449 | sign-off frozen check |
| SLVT share | at most 35%, no higher than the start | 1.2% of the block (A2 1.9%) | 1.3% (1.9%) | 1.5% (1.9%) | `make checks-a3` and the like |
| Tile period | at most 2,068 cycles, unchanged | 2,050 cycles | 2,050 cycles | 2,050 cycles | workload run |
| Static IR drop | at most 1.5% | 0.38% (key-and-sort VDD) | 0.39% | 0.43% | sign-off |
| Outline | about 2:1, long side north; fixed at RTL freeze | 362.88 x 192.51 um, 1.88 | the same | the same | sign-off goal |
| Shapes within the die | every level's GDS and LEF | none outside | none outside | none outside | `make handoff`, run handoff-6 |
| Signal pins | those of the released revision A | equal at every level | the same | the same | `make check-pins`, sign-off frozen check |
| Cells | about 109,000 placed (estimate) | 61,707 placed, 41,814 synthesized | the same | the same | flow |
| Scan | 16 chains | 16 chains flushed in the final netlists | the same | the same | `make flush-final-a3` and the like |
| Equivalence of the final netlists | proved | sign-off equiv and rtl pass at every level | the same | the same | sign-off |

Open items and known weaknesses, one line each:

- The logic's leakage falls by 31 to 33% at each revision, not by half: registers, clock cells and port buffers, which the power stage may not change, keep 57% of it ([runs/power.rst](runs/power.rst)).
- C3's logic power falls by 2.95%, 0.014 mW short of the 3% target, after three attempts (power-8 to power-10): its key-and-sort partition starts inside the working margin, so it cannot be downsized ([runs/power.rst](runs/power.rst)).
- The levels of release 1.3's B2 and C2 that the ECOs left unchanged still fail the frozen check (the 'tool:' rows in `signoff/pending`); B3 and C3, which differ from them, are judged by it; tried again with sign-off 1.6d in run frozen-retry-1 ([runs/release.rst](runs/release.rst)).
- The frozen RTL's FIFO assertions fire from some random power-up states; the sign-off reads a patched copy ([runs/eco_revc.rst](runs/eco_revc.rst)).
- The layout's own timer read setup 0 to 22 ps worse than the sign-off on A2, but up to 9.3 ps better on the power-recovered bank, so the power stage works to 20 ps where it routes wires again; B3's bank keeps +11.2 ps at the sign-off, 1.2 ps above the stage's margin ([runs/power.rst](runs/power.rst)).
- The partitions do not keep their port buffers from repair as the top does; holding them changes every layout (run portbuf-1, [runs/layout_rev2.rst](runs/layout_rev2.rst)).
- The SRAM has no layout and a typical view only: its figures are estimates and it is a black box in DRC and LVS ([doc/specification.rst](doc/specification.rst)).
- The reset bounds through the clear arcs stand in their own constraint files, which the exception check and the hand-off SDC read, because the sign-off times no clear arc ([runs/exceptions.rst](runs/exceptions.rst)).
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
