# Kopje-VXP

Kopje-VXP is the Morton-order voxel packer of an automotive lidar perception SoC. It takes a
tile-ordered point stream on a 64-bit AXI4-Stream, quantizes each point to an 11-bit Morton key,
sorts batches of 16 points by key, fills four SRAM bank partitions by read-modify-write and drains
them as a dense 16 x 16 x 8 voxel tile on a 256-bit AXI4-Stream, one voxel per cycle. It is built in
ASAP7 as four bank partitions (four 256x128 SRAMs each), one key-and-sort partition and a top, for
1.02 GHz (revision A) and then 1.0625 GHz by timing ECO (revision B).

![Routed top level: the band of top logic above banks 0 and 1, the key-and-sort partition and banks 2 and 3](runs/img/kopje_vxp_routed.png)

## Status

Revision A (1.02 GHz, a 0.9804 ns clock) is signed off: the whole sign-off gives SIGNOFF PASS at
every level, and the project's own checks that `make signoff` runs pass.

Revision B (1.0625 GHz, a 0.9412 ns clock) meets every limit at every level on revision A's
layout, so its timing ECO changes no instance. Its sign-off is SIGNOFF OPEN, not PASS, at every
level. Every check that judges the design passes, but the sign-off's frozen check stops on a layout
that equals its start byte for byte, and the goal on the share of changed cells then has no figure.
Both stand in `signoff/pending` as tool rows, and the project's own frozen comparison
(`make check-frozen-revb`) stands in and finds no cell changed. Revision B is therefore not signed
off, and release 1.0 has not been named.

RTL freeze: commit 0a61763. The die outline is fixed at 362.88 x 192.51 um (ratio 1.88, long side
north).

The figures below come from run signoff-3: `make signoff THREADS=4 SIGNOFF_JOBS=4 CHECK_THREADS=3`
on a fresh clone of commit 6a5c1e5 with an empty build folder, which rebuilt revision A to GDS,
applied the ECO for revision B, and ran the whole sign-off of both revisions at every level and the
project's own checks ([runs/README.rst](runs/README.rst), [runs/signoff.rst](runs/signoff.rst)).
Timing is the sign-off's own, from extracted parasitics at SS for setup and FF for hold. The
commits after 6a5c1e5 change documents, records, the pending list and the equivalence targets
only. The main figures
are kept in [runs/signoff.csv](runs/signoff.csv), and the revision B record is
[runs/eco.rst](runs/eco.rst).

| Target (requirements) | Goal | Revision A | Revision B | Source |
|---|---|---|---|---|
| Core clock | 0.9804 ns (A), 0.9412 ns (B) | setup slack +0.144 ns (bank), +0.090 ns (key-and-sort), +0.208 ns (top) | +0.105 ns, +0.051 ns, +0.173 ns | sign-off |
| Hold, SS and FF | no negative slack, 8 ps uncertainty | +12.3 ps, +12.1 ps, +9.9 ps | +12.3 ps, +12.1 ps, +9.9 ps | sign-off |
| Flat timing across the hierarchy | no negative slack | setup +74.4 ps, hold +9.7 ps (func); +845.5 ps, +9.7 ps (shift) | setup +35.2 ps, hold +9.7 ps (func); +806.3 ps, +9.7 ps (shift) | `make checks` |
| Worst risk class, flat setup at SS | no negative slack | sort network +74.4 ps | sort network +35.2 ps | `make checks` |
| Changed instances per level | at most 4% (B) | | 0 at every level | ECO stage, `make check-frozen-revb` |
| Tile period | at most 2,068 cycles | 2,050 cycles | 2,050 cycles | workload run |
| SLVT share | at most 35% | 1.6% of 62,859 cells (top 2.9%) | the same | `make checks` |
| Static IR drop | 1.5% per level, 3% summed | 0.31% (bank), 0.25% (key-and-sort), 1.37% (top) | 0.32%, 0.26%, 1.41% | sign-off ir |
| Power, workload run at SS | no limit set | 63.27 mW in all (14.13 mW a bank) | 64.00 mW (14.26 mW a bank) | sign-off power |
| Starting utilization | 53% bank, 50% key-and-sort | 52.9%, 49.5% | the same | `make checks` |
| Plain channels | at most 12 um | 11.664 um | the same | `make checks` |
| Outline | about 2:1, long side north; fixed at RTL freeze | 362.88 x 192.51 um, 1.88 | the same | `make checks`, sign-off goal |
| Routing layers | partitions to M6, top to M7 | as set, no signal above | the same | sign-off routing |
| Cells | about 109,000 placed (estimate) | 62,859 placed, 41,814 synthesized | the same | flow |
| Scan | 16 chains | 16 chains flushed in the final netlists | the same netlists | `make flush-final` |

Open items:

- Revision B's frozen check and changed-cell goal, as above. The sign-off's frozen check has
  nothing to compare on an unchanged layout.
- The equivalence tool proves the partitions' final netlists of both revisions, but ends undecided on
  the top's (the clock tree's copies of 119 clock gates leave it no register pairing). The
  sign-off's own equivalence checks pass at the top. This stands in `signoff/pending` as
  `equiv-kopje_vxp`.
- The SRAM has no layout and only a typical timing view in the kit, so its paths, its power and the
  drop around it are estimates, and it is a black box in DRC and LVS. The kit has no LVS deck, and
  the sign-off's DRC runs on sampled windows.
- The top's reset bound from `reg_rst_n` is not met at the register port outputs when the
  synchronizers' clear arcs are timed, because those ports' 10 ns output budget counts against it
  ([runs/exceptions.rst](runs/exceptions.rst)). The sign-off does not time these arcs.
- The voxel word's overflow flag is seen at no port; the overflow counts are the only record.
- The placed size is well under the requirements' estimate of 109,000 cells; the specification
  gives the reason.
- Mutants that survive are listed with their reasons in [runs/mutants.rst](runs/mutants.rst).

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
| `make signoff` | both of the above, a whole sign-off run of every level of both revisions, the scan flush of the final netlists and the project's own checks on both revisions |
| `make checks` | flat timing across the hierarchy, the level targets, the exception coverage and the four-state reset check |
| `make checks-revb` | the same on revision B, with the frozen comparison of each ECO |
| `make handoff` | the hand-off views of both revisions in `build/handoff/`, and the top timed from them against flat timing |
| `make flush` | the scan shift simulation through every chain |
| `make sim-all` | every testbench run in the project's simulator |
| `python3 model/gen_cases.py` | the test cases in `tests/cases/` from the reference model |

A stage is redone only when the content of its inputs, script or settings changes. Point `build/`
at a folder with room for a few GB before you start.

The project needs these installed tools: the sign-off command `signoff`, which is the project's
sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator and KLayout. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its units, clocking, floorplan, revision B and sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and every outcome seen at the pins
- [doc/design_review.rst](doc/design_review.rst): the review findings and the run that covers each
- [doc/budgets.rst](doc/budgets.rst): the partition port budgets
- [doc/integration.rst](doc/integration.rst): what the SoC must provide around the block, and the hand-off views
- [runs/](runs/): the runs table and a record of each run that decided something
