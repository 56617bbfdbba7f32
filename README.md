# Kopje-VXP

Kopje-VXP is the Morton-order voxel packer of an automotive lidar perception SoC. It takes a
tile-ordered point stream on a 64-bit AXI4-Stream, quantizes each point to an 11-bit Morton key,
sorts batches of 16 points by key, fills four SRAM bank partitions by read-modify-write and drains
them as a dense 16 x 16 x 8 voxel tile on a 256-bit AXI4-Stream, one voxel per cycle. It is built in
ASAP7 as four bank partitions (four 256x128 SRAMs each), one key-and-sort partition and a top, for
1.02 GHz (revision A) and then 1.0625 GHz and 1.125 GHz by timing ECO (revisions B and C). The
delivered layouts of release 1.5 are A4, B4 and C4: A3, B3 and C3 of release 1.4 (the layouts A2,
B2 and C2 of release 1.3 with their power recovered in place) with an overflow mark added to the
voxel stream by a functional ECO.

![Routed top level of A2: the band of top logic above banks 0 and 1, the key-and-sort partition and banks 2 and 3](runs/img/kopje_vxp_routed.png)

## Status

Release 1.5 is commit 4ef4181. It delivers A4, B4 and C4: A3, B3 and C3 with the overflow mark on
`vx_tdata[245]`, added as a functional ECO on their routed layouts: 37 cells in each bank and 69 in
the top, no start cell moved, and the bank's new output `drn_overflow` on a free track of its drain
edge ([runs/eco_overflow.rst](runs/eco_overflow.rst), the change, review and tests in
[eco/overflow/](eco/overflow/README.rst)). Their key-and-sort partition is that of A3, B3 and C3.
Run release-7 built it from a clean checkout with an empty build folder: `make signoff THREADS=4
SIGNOFF_JOBS=8 CHECK_THREADS=3 SIGNOFF_FLAGS=--release` exited with status 0 after 2 h 19 min, with
SIGNOFF PASS under the release bars at every level of A4, B4 and C4, and every scan flush, own
check, power split and pin check passing (sign-off command 1.6d,
[runs/release.rst](runs/release.rst)). Run handoff-8 read the hand-off views back on the same build
([runs/handoff.rst](runs/handoff.rst)). Earlier releases are built at their own commits: 1.0 at
359a7ac, 1.1 at 39d42c8, 1.2 at f15e453, 1.3 at f650001 and 1.4 (A3, B3 and C3) at 7df4b16. The
figures below are release-7's; those of A3, B3 and C3's key-and-sort partitions are the same run's,
equal to release 1.4's.

| Level | Layout | Setup slack (SS) | Hold slack (FF) | Power (start) | Cells added | SLVT share (start) | Static IR drop | Verdict, run |
|---|---|---|---|---|---|---|---|---|
| `vxp_bank` | A4 | +13.8 ps | +13.4 ps | 14.03 mW (14.03) | 37 | 14 of 7,098 (14 of 7,061) | 0.33% | SIGNOFF PASS, release-7 |
| `kopje_vxp` | A4 | +28.6 ps | +8.8 ps | 62.38 mW (62.35) | 69 | 411 of 16,650 (411 of 16,581) | 0.31% | SIGNOFF PASS, release-7 |
| `vxp_bank` | B4 | +11.1 ps | +13.4 ps | 14.16 mW (14.15) | 37 | 20 of 7,098 (20 of 7,061) | 0.35% | SIGNOFF PASS, release-7 |
| `kopje_vxp` | B4 | +23.8 ps | +8.8 ps | 63.10 mW (63.07) | 69 | 421 of 16,650 (421 of 16,581) | 0.32% | SIGNOFF PASS, release-7 |
| `vxp_bank` | C4 | +16.5 ps | +13.5 ps | 14.35 mW (14.35) | 37 | 34 of 7,098 (34 of 7,061) | 0.37% | SIGNOFF PASS, release-7 |
| `kopje_vxp` | C4 | +20.7 ps | +8.8 ps | 64.24 mW (64.21) | 69 | 432 of 16,650 (432 of 16,581) | 0.34% | SIGNOFF PASS, release-7 |
| `vxp_keysort` | A3, B3, C3 | +28.1, +23.5, +15.7 ps | +9.0, +9.0, +9.5 ps | 2.92, 3.03, 3.22 mW | none | unchanged | 0.38 to 0.43% | SIGNOFF PASS, release-7 |

The top's power is the block's, with the partitions' runs. Timing, drop, power and verdicts are the
sign-off's own. The new cells are LVT, so no SLVT cell is added ([runs/eco_overflow.rst](runs/eco_overflow.rst)
gives every level and revision).

| Target of the overflow mark | Goal | A4 | B4 | C4 | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level with the release bars | PASS with the release bars | PASS | PASS | run release-7, make exit 0 |
| Setup at SS, hold at SS and FF, both modes | non-negative, new paths stated | every figure non-negative; new paths at least +153.9 ps setup and +15.0 ps hold | +138.9 and +15.0 ps | +119.3 and +15.0 ps | sign-off; `make eco-paths-a4` and the like |
| Flat timing across the hierarchy | non-negative in both modes | +7.2 ps setup at SS, +9.0 ps hold at FF (func); +699.2, +9.0 ps (shift) | +7.4, +9.0; +682.4, +9.0 ps | +10.0, +9.0; +646.1, +9.0 ps | `make checks-a4` and the like |
| Scan flush | every chain at its new length | 16 chains pass | the same | the same | `make flush-final-a4` and the like |
| SLVT share | no higher than the start's | block 1.155% (A3 1.159%) | 1.287% (B3 1.292%) | 1.447% (C3 1.452%) | `make checks-a4` and the like |
| Static IR drop | at most 1.5% | 0.33% at most | 0.35% | 0.37% | sign-off |
| bench_tile_cycles | at most 2,068 and unchanged | 2,050 | 2,050 | 2,050 | workload run |
| Signal pins | revision A's, and the bank's new pin | equal to revision 4's lists | the same | the same | `make check-pins` |
| Hand-off views | read back, die shapes inside | pass | pass | pass | `make handoff`, run handoff-8 |

RTL freeze: commit 0a61763; A4, B4 and C4 add the patch in `eco/overflow`. The die outline is
fixed at 362.88 x 192.51 um (ratio 1.88, long side north). The main figures are kept in
[runs/signoff.csv](runs/signoff.csv).

Open items and known weaknesses, one line each:

- The logic's leakage of A3, B3 and C3 falls by 31 to 33%, not by half: registers, clock cells and port buffers, which the power stage may not change, keep 57% of it ([runs/power.rst](runs/power.rst)).
- C3's logic power falls by 2.95%, 0.014 mW short of the 3% target, after three attempts (power-8 to power-10): its key-and-sort partition starts inside the working margin, so it cannot be downsized ([runs/power.rst](runs/power.rst)). Both power misses stand in `signoff/pending` under keys of the project's own.
- The levels of release 1.3's B2 and C2 that the ECOs left unchanged still fail the frozen check (the 'tool:' rows in `signoff/pending`); B3 and C3, which differ from them, are judged by it; tried again with sign-off 1.6d in run frozen-retry-1 ([runs/release.rst](runs/release.rst)).
- The frozen RTL's FIFO assertions fire from some random power-up states; the sign-off reads a patched copy ([runs/eco_revc.rst](runs/eco_revc.rst)).
- The layout's own timer read setup 0 to 22 ps worse than the sign-off on A2, but up to 9.3 ps better on the power-recovered bank, so the power stage works to 20 ps where it routes wires again; B3's bank keeps +11.2 ps at the sign-off, 1.2 ps above the stage's margin ([runs/power.rst](runs/power.rst)).
- The partitions do not keep their port buffers from repair as the top does; holding them changes every layout (run portbuf-1, [runs/layout_rev2.rst](runs/layout_rev2.rst)).
- The SRAM has no layout and a typical view only: its figures are estimates and it is a black box in DRC and LVS ([doc/specification.rst](doc/specification.rst)).
- The reset bounds through the clear arcs stand in their own constraint files, which the exception check and the hand-off SDC read, because the sign-off times no clear arc ([runs/exceptions.rst](runs/exceptions.rst)).
- A3, B3 and C3 carry no overflow mark; only A4, B4 and C4 do ([doc/interface.rst](doc/interface.rst)).
- The rev-4 bench misses a flag kept across a swap in two of twelve runs, and no mutant of the mark alone fails a core reset ([eco/overflow/tests.rst](eco/overflow/tests.rst)).
- A bank's `drn_overflow` can show a voxel cut off by a reset, like `drn_data` (review finding V6, [doc/design_review.rst](doc/design_review.rst)).
- The top's equivalence in two links assumes clock gate copies power up like their original ([runs/equivalence.rst](runs/equivalence.rst)).
- The timing models leave out the 5 ns bound on `scan_out` ([runs/handoff.rst](runs/handoff.rst)).
- The port budgets count from the mean clock arrival at the registers ([doc/integration.rst](doc/integration.rst)).
- The placed size is well under the estimate of 109,000 cells ([doc/specification.rst](doc/specification.rst)).
- Surviving mutants are listed with their reasons ([runs/mutants.rst](runs/mutants.rst)).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at every level, the bench of
A5, B5 and C5 on the RTL with the overflow mark and the commit and reset mends in the project's
simulator, with the two runs of the mends, synthesizes every level, takes the bank partition through
global placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), proves the
placed bank equal to its RTL, runs the early sign-off checks on every level and holds the placed
bank to its floorplan and scan targets.

| Command | What it builds |
|---|---|
| `make synth` | the synthesized netlist of every level in `build/LEVEL/synth/` |
| `make all` | A2: every level through floorplan, scan, grid, placement, clock tree, routing, fill and GDS |
| `make revb` | B2: the timing ECO of revision B on each level's A2 database, its views and its GDS, in `build/revb/` |
| `make revc` | C2: the same at 0.8888 ns, in `build/revc/` |
| `make a3` | A3: the power recovery stage on each level of A2, its views and its GDS, in `build/a3/` |
| `make synth-overflow` | the bank and the top resynthesized from the RTL with the overflow mark, in `build/overflow/` |
| `make synth-commit-reset` | the top resynthesized from the RTL with the overflow mark and the commit and reset mends, in `build/commit_reset/` |
| `make a5`, `make b5`, `make c5` | A5, B5 and C5: the ECO stage of the overflow mark, and at the top of the commit and reset mends, on the bank and the top of A3, B2 and C2, their views, chains and GDS, in `build/a5/` and the like |
| `make signoff` | A5, B5 and C5: a whole sign-off run of the bank and the top of each and of the key-and-sort partitions of A3, B5 (C2's) and C2, the power split, the scan flush of the final netlists, the project's own checks on each and `make check-pins`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-a2-LEVEL` | a whole sign-off run of one level of A2 (`signoff-revb-`, `-revc-`, `-a3-`, `-a5-`, `-b5-` and `-c5-`, the last three for the bank and the top, and `signoff-b5-vxp_keysort`) |
| `make b3`, `make c3`, `make a4`, `make b4`, `make c4` | release 1.5's power recovery of B2 and C2 and its overflow mark on A3, B3 and C3, which `make signoff` no longer builds; they run as at commit 4ef4181 |
| `make power-split` | each level's power by class, kind and threshold, from its last sign-off run, in `build/power_split/` |
| `make checks` | flat timing across the hierarchy, the level targets, the exception coverage and the four-state reset check, on A2 |
| `make checks-a5` | the same on A5 (`-b5`, `-c5`, and `checks-a3` and the like for the earlier layouts) |
| `make eco-paths-a5` | the worst slack through the new cells of A5 in each mode and corner (`-b5`, `-c5`) |
| `make handoff` | the hand-off views of A5, B5 and C5 in `build/handoff/`: the LEF and SS and FF models of every level, standalone SDC files by mode and corner, and the checks that read them back (`make handoff-check`), the die-shape check last; `HANDOFF_REVISIONS="A4 B4 C4"` for release 1.5's |
| `make check-die-shapes` | every shape of each level's GDS and LEF against its die, on A5, B5 and C5 (`DIE_SHAPES_BUILD=build` on A2 alone) |
| `make check-pins` | every level's final signal pins, in A2, A3, B2, C2, A5, B5 and C5, against its list in `flow/pins/`, which holds the released revision A's, and for the layouts with the overflow mark in `flow/pins/overflow/`, revision A's with the bank's new pin |
| `make overflow-picture` | the picture of A4's new cells, `runs/img/eco_overflow_a4.png` |
| `make threshold-picture` | the picture of A3's partitions by threshold, `runs/img/threshold_a3.png` |
| `make flush` | the scan shift simulation through every chain (`make flush-final`, `-revb`, `-revc`, `-a3` and `-a5` to `-c5` on the final netlists) |
| `make -o FILE equiv-chain-kopje_vxp EQUIV_NETLIST=FILE` | the top's final netlist proved equal to the RTL in two links through the synthesized netlist |
| `make sim-all` | every testbench run in the project's simulator (`make sim-commit-reset` for the bench of A5, B5 and C5 with the two runs of the mends, `make sim-overflow` for that of A4, B4 and C4) |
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
