# Kopje-VXP

Kopje-VXP is the Morton-order voxel packer of an automotive lidar perception SoC. It takes a
tile-ordered point stream on a 64-bit AXI4-Stream, quantizes each point to an 11-bit Morton key,
sorts batches of 16 points by key, fills four SRAM bank partitions by read-modify-write and drains
them as a dense 16 x 16 x 8 voxel tile on a 256-bit AXI4-Stream, one voxel per cycle. It is built in
ASAP7 as four bank partitions (four 256x128 SRAMs each), one key-and-sort partition and a top, for
1.02 GHz (revision A) and then 1.0625 GHz and 1.125 GHz by timing ECO (revisions B and C). The
delivered layouts of release 1.6 are A5, B5 and C5: A3 (A2 with its power recovered in place) and
the timing ECOs B2 and C2 on A2, each with the overflow mark on the voxel stream and the commit and
reset mends of the register side added by one functional ECO.

![Routed top level of A2: the band of top logic above banks 0 and 1, the key-and-sort partition and banks 2 and 3](runs/img/kopje_vxp_routed.png)

## Status

Release 1.6 is commit 7d44529 and delivers A5, B5 and C5. A write to `COMMIT` at the edge at
which the register side sees a core reset now waits for the static resend, and the register side
takes its reset from one register, `reg_rst_q`, so a register reset alone can no longer queue the
last commit twice ([eco/commit_reset/](eco/commit_reset/README.rst), record in
[runs/eco_commit_reset.rst](runs/eco_commit_reset.rst)). Each top adds 93 cells and each bank 37,
and no start cell moves, is resized or goes. B5 and C5 start from B2 and C2, not from the
power-recovered B3 and C3, so that every level keeps the 4% limit on changed instances against A2.
B5 takes C2's key-and-sort partition, which meets revision B's clock too. Run release-9 built
release 1.6 from a clean checkout with an empty build folder with `make signoff THREADS=4
SIGNOFF_JOBS=12 CHECK_THREADS=3 SIGNOFF_FLAGS=--release` (sign-off command 1.6d,
[runs/release.rst](runs/release.rst)). It exited with status 0 after 1 h 10 min, with SIGNOFF PASS under the release bars at every level
of A5, B5 and C5, and every scan flush, own check, power split and pin check passing. Run handoff-9
read the hand-off views back on the same build ([runs/handoff.rst](runs/handoff.rst)). Earlier releases are built at their own
commits: 1.0 at 359a7ac, 1.1 at 39d42c8, 1.2 at f15e453, 1.3 at f650001, 1.4 (A3, B3 and C3) at
7df4b16 and 1.5 (A4, B4 and C4) at 4ef4181. The figures below are release-9's.

| Level | Layout | Setup slack (SS) | Hold slack (FF) | Power | Cells added, resized | Changed cells against A2 | Static IR drop | Verdict, run |
|---|---|---|---|---|---|---|---|---|
| `vxp_bank` | A5 | +13.8 ps | +13.4 ps | 14.03 mW | 37, 0 (against A3) | no limit in revision A | 0.33% | SIGNOFF PASS, release-9 |
| `vxp_keysort` | A5 (A3's) | +28.1 ps | +9.0 ps | 2.92 mW | none | no limit in revision A | 0.38% | SIGNOFF PASS, release-9 |
| `kopje_vxp` | A5 | +28.7 ps | +8.8 ps | 62.38 mW | 93, 0 (against A3) | no limit in revision A | 0.31% | SIGNOFF PASS, release-9 |
| `vxp_bank` | B5 | +152.5 ps | +14.4 ps | 14.23 mW | 37, 0 | 0.76% (at most 4%) | 0.35% | SIGNOFF PASS, release-9 |
| `vxp_keysort` | B5 (C2's) | +70.2 ps | +9.6 ps | 3.20 mW | 0, 14 | 0.11% | 0.42% | SIGNOFF PASS, release-9 |
| `kopje_vxp` | B5 | +218.6 ps | +10.4 ps | 63.86 mW | 93, 0 | 0.99% | 0.36% | SIGNOFF PASS, release-9 |
| `vxp_bank` | C5 | +100.1 ps | +14.4 ps | 14.42 mW | 37, 0 | 0.76% | 0.37% | SIGNOFF PASS, release-9 |
| `vxp_keysort` | C5 (C2's) | +17.8 ps | +9.6 ps | 3.36 mW | 0, 14 | 0.11% | 0.45% | SIGNOFF PASS, release-9 |
| `kopje_vxp` | C5 | +167.0 ps | +10.4 ps | 64.97 mW | 93, 0 | 0.99% | 0.37% | SIGNOFF PASS, release-9 |

The top's power is the block's, with the partitions' runs. Timing, drop, power, changed cells and
verdicts are the sign-off's own. The changed-cell share is the sign-off's frozen check against A2
at every level of B5 and C5, with the requirements' limit as a goal.

| Target | Goal | A5 | B5 | C5 | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level with the release bars | PASS at its three levels | PASS | PASS | run release-9, make exit 0 |
| Changed instances against A2 | at most 4% at each level | no limit | 0.76%, 0.11%, 0.99% | the same | sign-off frozen check and goal |
| COMMIT at the core reset notice | the outcome fits one order of the two events | pass | pass | pass | `commit_at_notice`, fails on A4's RTL |
| Register reset skew | no extra queue entry | pass | pass | pass | `reg_reset_skew`, fails on A4's RTL |
| Setup and hold, both modes | non-negative, new paths stated | new paths at least +153.9 ps setup, +15.0 ps hold | +136.6, +16.1 ps | +116.6, +16.1 ps | sign-off; `make eco-paths-a5` and the like |
| Flat timing across the hierarchy | non-negative in both modes | +7.2 ps setup at SS, +9.0 ps hold at FF (func); +698.5, +9.0 ps (shift) | +62.5, +10.1; +717.5, +10.1 ps | +10.1, +10.1; +665.1, +10.1 ps | `make checks-a5` and the like |
| Scan flush | every chain, `reg_rst_q` in chain 15 | 16 chains pass | the same | the same | `make flush-final-a5` and the like |
| Static IR drop | at most 1.5% | 0.38% at most | 0.42% | 0.45% | sign-off |
| bench_tile_cycles | at most 2,068 and unchanged | 2,050 | 2,050 | 2,050 | workload run |
| Signal pins | revision A's, and the bank's new pin | pass | pass | pass | `make check-pins`, 21 levels of A2, A3, B2, C2, A5, B5 and C5 |
| Hand-off views | read back, die shapes inside | pass | pass | pass | `make handoff`, run handoff-9 |

RTL freeze: commit 0a61763; A5, B5 and C5 add the patches in `eco/overflow` and
`eco/commit_reset`. The die outline is fixed at 362.88 x 192.51 um (ratio 1.88, long side north).
The main figures are kept in [runs/signoff.csv](runs/signoff.csv). The picture
[runs/img/eco_commit_reset_b5.png](runs/img/eco_commit_reset_b5.png) shows the cells that B5 adds
to B2.

Open items and known weaknesses, one line each:

- B5 and C5 carry no power recovery, because it changed about two thirds of each level's cells against the 4% limit of a timing ECO; their tops draw 63.86 and 64.97 mW against 63.10 and 64.24 mW for B4 and C4 (`signoff/pending`).
- The logic's leakage of A3, which A5 carries, falls by 33%, not by half: registers, clock cells and port buffers, which the power stage may not change, keep 57% of it ([runs/power.rst](runs/power.rst)).
- The two runs of the commit and reset mends are outside the sign-off's bench, which holds twelve runs and reaches nothing inside the design; `make sim-commit-reset` and CI run them ([eco/commit_reset/tests.rst](eco/commit_reset/tests.rst)).
- `reg_reset_skew` emulates a late notice only, inside a 1 ns window; no reset arrival time was extracted from the layouts and no timed simulation was run.
- B2's key-and-sort partition, A2's unchanged, still stops the sign-off's frozen check, as do the unchanged levels of B2 and C2 (the 'tool:' rows in `signoff/pending`, tried again with sign-off 1.6d); B5 therefore takes C2's partition, which the check judges.
- The frozen constraint files of A2, B2 and C2 keep the comment that no clock samples a reset's assertion; those of A5, B5 and C5 name the registers that do ([runs/eco_commit_reset.rst](runs/eco_commit_reset.rst)).
- The frozen RTL's FIFO assertions fire from some random power-up states; the sign-off reads a patched copy ([runs/eco_revc.rst](runs/eco_revc.rst)).
- The layout's own timer read setup 0 to 22 ps worse than the sign-off on A2, but up to 9.3 ps better on the power-recovered bank ([runs/power.rst](runs/power.rst)).
- The partitions do not keep their port buffers from repair as the top does; holding them changes every layout (run portbuf-1, [runs/layout_rev2.rst](runs/layout_rev2.rst)).
- The SRAM has no layout and a typical view only: its figures are estimates and it is a black box in DRC and LVS ([doc/specification.rst](doc/specification.rst)).
- The reset bounds through the clear arcs stand in their own constraint files, which the exception check and the hand-off SDC read, because the sign-off times no clear arc ([runs/exceptions.rst](runs/exceptions.rst)).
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
