# Kopje-VXP

Kopje-VXP is the Morton-order voxel packer of an automotive lidar perception SoC. It takes a
tile-ordered point stream on a 64-bit AXI4-Stream, quantizes each point to an 11-bit Morton key,
sorts batches of 16 points by key, fills four SRAM bank partitions by read-modify-write and drains
them as a dense 16 x 16 x 8 voxel tile on a 256-bit AXI4-Stream, one voxel per cycle. It is built in
ASAP7 as four bank partitions (four 256x128 SRAMs each), one key-and-sort partition and a top, for
1.02 GHz (revision A) and then 1.0625 GHz by timing ECO (revision B).

![Routed top level: the band of top logic above banks 0 and 1, the key-and-sort partition and banks 2 and 3](runs/img/kopje_vxp_routed.png)

## Status

Release 1.0 is commit 359a7ac. Run release-1 built it from a fresh clone with an empty build folder
and ran the whole sign-off of every level of both revisions with the release bars
(`make signoff THREADS=4 SIGNOFF_JOBS=4 CHECK_THREADS=3 SIGNOFF_FLAGS=--release`, sign-off command
1.6d), then the scan flush of both revisions and the project's own checks
([runs/release.rst](runs/release.rst)). The commits after 359a7ac change documents and records
only.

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

| Level | Revision | Setup slack (SS) | Hold slack (FF) | Changed instances (at most 4%) | SLVT share (at most 35%) | Static IR drop (at most 1.5%) | Verdict with the release bars |
|---|---|---|---|---|---|---|---|
| `vxp_bank` | A | +144.5 ps | +12.3 ps | not an ECO | 0.4% | 0.31% | SIGNOFF PASS |
| `vxp_keysort` | A | +89.7 ps | +12.1 ps | not an ECO | 2.2% | 0.25% | SIGNOFF PASS |
| `kopje_vxp` | A | +207.6 ps | +9.9 ps | not an ECO | 2.9% (block 1.6%) | 1.37% | SIGNOFF PASS |
| `vxp_bank` | B | +105.3 ps | +12.3 ps | 0 (0.00%) | 0.4% | 0.32% | SIGNOFF FAIL on frozen and goals (tool rows) |
| `vxp_keysort` | B | +50.5 ps | +12.1 ps | 0 (0.00%) | 2.2% | 0.26% | SIGNOFF FAIL on frozen and goals (tool rows) |
| `kopje_vxp` | B | +173.1 ps | +9.9 ps | 0 (0.00%) | 2.9% (block 1.6%) | 1.41% | SIGNOFF FAIL on frozen, goals (tool rows) and levels |

Timing, drop and verdicts are the sign-off's own, from run release-1. The changed instances come
from the ECO stage and `make check-frozen-revb`, and the SLVT share from `make checks`.

RTL freeze: commit 0a61763. The die outline is fixed at 362.88 x 192.51 um (ratio 1.88, long side
north). The main figures are kept in [runs/signoff.csv](runs/signoff.csv), and the revision B
record is [runs/eco.rst](runs/eco.rst).

| Target (requirements) | Goal | Revision A | Revision B | Source |
|---|---|---|---|---|
| Core clock | 0.9804 ns (A), 0.9412 ns (B) | setup slack +0.144 ns (bank), +0.090 ns (key-and-sort), +0.208 ns (top) | +0.105 ns, +0.051 ns, +0.173 ns | sign-off |
| Hold, SS and FF | no negative slack, 8 ps uncertainty | +12.3 ps, +12.1 ps, +9.9 ps | +12.3 ps, +12.1 ps, +9.9 ps | sign-off |
| Flat timing across the hierarchy | no negative slack | setup +74.4 ps, hold +9.7 ps (func); +845.5 ps, +9.7 ps (shift) | setup +35.2 ps, hold +9.7 ps (func); +806.3 ps, +9.7 ps (shift) | `make checks` |
| Worst risk class, flat setup at SS | no negative slack | sort network +74.4 ps | sort network +35.2 ps | `make checks` |
| Tile period | at most 2,068 cycles | 2,050 cycles | 2,050 cycles | workload run |
| Power, workload run at SS | no limit set | 63.27 mW in all (14.13 mW a bank) | 64.00 mW (14.26 mW a bank) | sign-off power |
| Starting utilization | 53% bank, 50% key-and-sort | 52.9%, 49.5% | the same | `make checks` |
| Plain channels | at most 12 um | 11.664 um | the same | `make checks` |
| Outline | about 2:1, long side north; fixed at RTL freeze | 362.88 x 192.51 um, 1.88 | the same | `make checks`, sign-off goal |
| Routing layers | partitions to M6, top to M7 | as set, no signal above | the same | sign-off routing |
| Cells | about 109,000 placed (estimate) | 62,859 placed, 41,814 synthesized | the same | flow |
| Scan | 16 chains | 16 chains flushed in the final netlists | 16 chains flushed in the final netlists | `make flush-final`, `make flush-final-revb` |
| Equivalence of the final netlists | proved | proved at every level | proved at every level | sign-off equiv and rtl; the equivalence tool |

The equivalence tool proves the partitions' final netlists directly, and the top's in two links,
from the RTL to the synthesized netlist and from there to the final netlist
([runs/equivalence.rst](runs/equivalence.rst)).

Open items and known weaknesses:

- Revision B's frozen check and changed-cell goal, as above.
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
| `make signoff` | both of the above, a whole sign-off run of every level of both revisions, the scan flush of both revisions' final netlists and the project's own checks on both revisions; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make checks` | flat timing across the hierarchy, the level targets, the exception coverage and the four-state reset check |
| `make checks-revb` | the same on revision B, with the frozen comparison of each ECO |
| `make handoff` | the hand-off views of both revisions in `build/handoff/`: the LEF and SS and FF models of every level, standalone SDC files by mode and corner, and the checks that read them back (`make handoff-check`) |
| `make flush` | the scan shift simulation through every chain (`make flush-final` and `make flush-final-revb` on the final netlists) |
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

- [doc/specification.rst](doc/specification.rst): the design, its units, clocking, floorplan, revision B and sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and every outcome seen at the pins
- [doc/design_review.rst](doc/design_review.rst): the review findings and the run that covers each
- [doc/budgets.rst](doc/budgets.rst): the partition port budgets
- [doc/integration.rst](doc/integration.rst): what the SoC must provide around the block, and the hand-off views
- [runs/](runs/): the runs table and a record of each run that decided something
