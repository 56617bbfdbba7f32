# Kopje-VXP

Kopje-VXP is the Morton-order voxel packer of an automotive lidar perception SoC. It takes a
tile-ordered point stream on a 64-bit AXI4-Stream, quantizes each point to an 11-bit Morton key,
sorts batches of 16 points by key, fills four SRAM bank partitions by read-modify-write and drains
them as a dense 16 x 16 x 8 voxel tile on a 256-bit AXI4-Stream, one voxel per cycle. It is built in
ASAP7 as four bank partitions (four 256x128 SRAMs each), one key-and-sort partition and a top, for
1.02 GHz (revision A) and then 1.0625 GHz and 1.125 GHz by timing ECO (revisions B and C).

![Routed top level: the band of top logic above banks 0 and 1, the key-and-sort partition and banks 2 and 3](runs/img/kopje_vxp_routed.png)

## Status

Release 1.1 is commit 39d42c8. Run release-2 built it from a fresh clone with an empty build folder
and ran the whole sign-off of every level of the three revisions with the release bars
(`make signoff THREADS=4 SIGNOFF_JOBS=8 CHECK_THREADS=3 SIGNOFF_FLAGS=--release`, sign-off command
1.6d), then the project's own checks on each revision, after the scan flush of each
([runs/release.rst](runs/release.rst)). The commits after 39d42c8 change documents and records
only. Release 1.0 is commit 359a7ac (run release-1).

Revision A (1.02 GHz, a 0.9804 ns clock) is signed off. Every level gives SIGNOFF PASS with the
release bars and nothing open.

Revision B (1.0625 GHz, a 0.9412 ns clock) meets every limit that the sign-off judges at every level,
but it is not signed off by the command. Revision A's layout already meets the faster clock, so the
timing ECO changes no instance and each final layout equals its start byte for byte. The sign-off's
frozen check cannot judge such a layout. It stops with "frozen.start is the final layout itself",
and the goal on the share of changed cells then has no figure. Both stand in `signoff/pending` as
'tool:' rows, so revision B gives SIGNOFF FAIL with the release bars, on those two checks alone (and
on `levels` at the top, which reads the partitions' verdicts). The project's own frozen comparison
(`make check-frozen-revb`) stands in and finds no cell changed at any level.

Revision C (1.125 GHz, a 0.8888 ns clock) is signed off in the key-and-sort partition, the only
level that its timing ECO changed (48 threshold swaps and 3 hold buffers, 0.30% of the partition's
cells). The banks and the top meet the clock on revision A's layout and are left unchanged, so they
stop only on the same two 'tool:' rows as revision B (and the top on `levels`), with `make
check-frozen-revc` standing in: SIGNOFF OPEN in run signoff-4, and SIGNOFF FAIL with the release
bars in run release-2. Revision C's sign-off reads a copy of the RTL with two FIFO
assertions patched (`eco/revc/`), because they fired from a random power-up state before the reset
reached them ([runs/eco_revc.rst](runs/eco_revc.rst)).

`make signoff` with the release bars fails, with exit status 2, for as long as a 'tool:' row stands.
With `--release` the pending list no longer turns a failing check into an open item, so each run
that stops on the frozen check of an unchanged layout gives SIGNOFF FAIL. The target's recipe runs
every level and check, returns 1 if any run failed, and make then reports `Error 1` and exits with
status 2. Run release-2 ended so, on the tool rows of revisions B and C alone, and release 1.0's
run ended with the same make error for revision B. Without `--release` those runs give SIGNOFF
OPEN, and the target passes if nothing else fails.

| Level | Revision | Setup slack (SS) | Hold slack (FF) | Changed instances (at most 4%) | SLVT share (at most 35%) | Static IR drop (at most 1.5%) | Power | Verdict with the release bars |
|---|---|---|---|---|---|---|---|---|
| `vxp_bank` | A | +144.5 ps | +12.3 ps | not an ECO | 0.4% | 0.31% | 14.13 mW | SIGNOFF PASS |
| `vxp_keysort` | A | +89.7 ps | +12.1 ps | not an ECO | 2.2% | 0.25% | 3.04 mW | SIGNOFF PASS |
| `kopje_vxp` | A | +207.6 ps | +9.9 ps | not an ECO | 2.9% (block 1.6%) | 1.37% | 63.27 mW | SIGNOFF PASS |
| `vxp_bank` | B | +105.3 ps | +12.3 ps | 0 (0.00%) | 0.4% | 0.32% | 14.26 mW | SIGNOFF FAIL on frozen and goals (tool rows) |
| `vxp_keysort` | B | +50.5 ps | +12.1 ps | 0 (0.00%) | 2.2% | 0.26% | 3.14 mW | SIGNOFF FAIL on frozen and goals (tool rows) |
| `kopje_vxp` | B | +173.1 ps | +9.9 ps | 0 (0.00%) | 2.9% (block 1.6%) | 1.41% | 64.00 mW | SIGNOFF FAIL on frozen, goals (tool rows) and levels |
| `vxp_bank` | C | +52.9 ps | +12.3 ps | 0 (0.00%) | 0.4% | 0.34% | 14.46 mW | SIGNOFF FAIL on frozen and goals (tool rows) |
| `vxp_keysort` | C | +16.3 ps | +11.1 ps | 51 (0.30%; the sign-off's goal 0.40%) | 2.5% | 0.27% | 3.30 mW | SIGNOFF PASS |
| `kopje_vxp` | C | +120.7 ps | +9.9 ps | 0 (0.00%) | 2.9% (block 1.7%) | 1.47% | 65.12 mW | SIGNOFF FAIL on frozen, goals (tool rows) and levels |

Timing, drop, power and verdicts are the sign-off's own, from run release-2 at commit 39d42c8; the
figures equal those of release-1 (revisions A and B) and of run signoff-4 (revision C). The changed instances
come from the ECO stage and `make check-frozen-revb` and `make check-frozen-revc`, and the SLVT
share from `make checks`, `make checks-revb` and `make checks-revc`.

RTL freeze: commit 0a61763. The die outline is fixed at 362.88 x 192.51 um (ratio 1.88, long side
north). The main figures are kept in [runs/signoff.csv](runs/signoff.csv). The revision B record
is [runs/eco.rst](runs/eco.rst), and the revision C record is [runs/eco_revc.rst](runs/eco_revc.rst).

| Target (requirements) | Goal | Revision A | Revision B | Revision C | Source |
|---|---|---|---|---|---|
| Core clock | 0.9804 ns (A), 0.9412 ns (B), 0.8888 ns (C) | setup slack +0.144 ns (bank), +0.090 ns (key-and-sort), +0.208 ns (top) | +0.105 ns, +0.051 ns, +0.173 ns | +0.053 ns, +0.016 ns, +0.121 ns | sign-off |
| Hold, SS and FF | no negative slack, 8 ps uncertainty | +12.3 ps, +12.1 ps, +9.9 ps | +12.3 ps, +12.1 ps, +9.9 ps | +12.3 ps, +11.1 ps, +9.9 ps | sign-off |
| Flat timing across the hierarchy | no negative slack | setup +74.4 ps, hold +9.7 ps (func); +845.5 ps, +9.7 ps (shift) | setup +35.2 ps, hold +9.7 ps (func); +806.3 ps, +9.7 ps (shift) | setup +9.5 ps, hold +9.7 ps (func); +753.9 ps, +9.7 ps (shift) | `make checks` |
| Worst risk class, flat setup at SS | no negative slack | sort network +74.4 ps | sort network +35.2 ps | sort network +9.5 ps | `make checks` |
| Changed instances of the ECO | at most 4% a level | not an ECO | none | 51 in the key-and-sort partition (0.30%), none elsewhere | ECO stage |
| SLVT share | at most 35% | 1.6% of the block | 1.6% | 1.7% | `make checks` |
| Tile period | at most 2,068 cycles | 2,050 cycles | 2,050 cycles | 2,050 cycles | workload run |
| Power, workload run at SS | no limit set | 63.27 mW in all (14.13 mW a bank) | 64.00 mW (14.26 mW a bank) | 65.12 mW (14.46 mW a bank) | sign-off power |
| Starting utilization | 53% bank, 50% key-and-sort | 52.9%, 49.5% | the same | the same | `make checks` |
| Plain channels | at most 12 um | 11.664 um | the same | the same | `make checks` |
| Outline | about 2:1, long side north; fixed at RTL freeze | 362.88 x 192.51 um, 1.88 | the same | the same | `make checks`, sign-off goal |
| Routing layers | partitions to M6, top to M7 | as set, no signal above | the same | the same | sign-off routing |
| Cells | about 109,000 placed (estimate) | 62,859 placed, 41,814 synthesized | the same | 62,862 placed | flow |
| Scan | 16 chains | 16 chains flushed in the final netlists | 16 chains flushed in the final netlists | 16 chains flushed in the final netlists | `make flush-final`, `make flush-final-revb`, `make flush-final-revc` |
| Equivalence of the final netlists | proved | proved at every level | proved at every level | proved at every level | sign-off equiv and rtl; the equivalence tool |

The equivalence tool proves the partitions' final netlists directly, and the top's in two links,
from the RTL to the synthesized netlist and from there to the final netlist
([runs/equivalence.rst](runs/equivalence.rst)).

Open items and known weaknesses:

- The frozen check and changed-cell goal of revision B, and of revision C's banks and top, as above.
- The FIFO assertions of the frozen RTL fire from some random power-up states before the reset
  reaches the FIFOs (5 of 60 start states in a probe). Revisions A and B keep them, and their
  sign-off draws pass; revision C's sign-off reads them patched ([runs/eco_revc.rst](runs/eco_revc.rst)).
- The project's timing (flat timing, the timing models and the ECO's margin) reads setup 0 to 22 ps
  worse than the sign-off, which extracts and times the layout with other tools
  ([runs/eco_revc.rst](runs/eco_revc.rst)).
- Supply shapes stand past the die edge: each partition's rails and strap vias by up to 23 nm, and
  the top's M7 straps by 9 nm at its north and south edges, in the GDS and the LEF alike.
- The top's static VDD drop at revision C is 1.47% against the limit of 1.5% (runs signoff-4 and
  release-2), since power rises with the clock; a faster grade would need a denser supply grid at
  the top.
- The SRAM has no layout and only a typical timing view in the kit, so its paths, its power and the
  drop around it are estimates, and it is a black box in DRC and LVS. The kit has no LVS deck, and
  the sign-off's DRC runs on sampled windows.
- The top's reset bound from `reg_rst_n` is not met at the register port outputs when the
  synchronizers' clear arcs are timed, because those ports' 10 ns output budget counts against it
  ([runs/exceptions.rst](runs/exceptions.rst)). The sign-off does not time these arcs.
- The voxel word's overflow flag is seen at no port; the overflow counts are the only record.
- The top's equivalence in two links assumes that the clock tree's copies of a clock gate power up
  with the latch state of their original, and a planted fault shows there as an undecided proof,
  not as a difference.
- The timing models of every level leave out the 5 ns bound on `scan_out`, because the model
  writer drops exceptions with `-to`, so the models are too tight there
  ([doc/integration.rst](doc/integration.rst), [runs/handoff.rst](runs/handoff.rst)).
- The port budgets count from the mean clock arrival at the block's registers. An SoC that times the
  block from its models must deliver the clock early by the block's insertion delay
  ([doc/integration.rst](doc/integration.rst)).
- The placed size is well under the requirements' estimate of 109,000 cells; the specification
  gives the reason.
- Mutants that survive are listed with their reasons in [runs/mutants.rst](runs/mutants.rst). At a
  release only the top bench counts, and it leaves 5 of the bank's 20 control mutants of the default
  draw alive, which the bank's partition bench catches 3 of.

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
| `make revb` | revision B: the timing ECO stage on each level's revision A database, its views and its GDS, in `build/revb/` |
| `make revc` | revision C: the same at 0.8888 ns, in `build/revc/` |
| `make signoff` | the three revisions, a whole sign-off run of every level of each, the scan flush of each revision's final netlists and the project's own checks on each; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make checks` | flat timing across the hierarchy, the level targets, the exception coverage and the four-state reset check |
| `make checks-revb` | the same on revision B, with the frozen comparison of each ECO (`make checks-revc` on revision C) |
| `make handoff` | the hand-off views of the three revisions in `build/handoff/`: the LEF and SS and FF models of every level, standalone SDC files by mode and corner, and the checks that read them back (`make handoff-check`) |
| `make flush` | the scan shift simulation through every chain (`make flush-final`, `make flush-final-revb` and `make flush-final-revc` on the final netlists) |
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
