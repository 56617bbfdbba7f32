# Kopje-VXP

Kopje-VXP is the Morton-order voxel packer of an automotive lidar perception SoC. It takes a
tile-ordered point stream on a 64-bit AXI4-Stream, quantizes each point to an 11-bit Morton key,
sorts batches of 16 points by key, fills four SRAM bank partitions by read-modify-write and drains
them as a dense 16 x 16 x 8 voxel tile on a 256-bit AXI4-Stream, one voxel per cycle. It is built in
ASAP7 as four bank partitions (four 256x128 SRAMs each), one key-and-sort partition and a top, for
1.02 GHz (revision A) and then 1.0625 GHz by timing ECO (revision B).

![Routed top level: the band of top logic above banks 0 and 1, the key-and-sort partition and banks 2 and 3](runs/img/kopje_vxp_routed.png)

## Status

Revision A (1.02 GHz, a 0.9804 ns clock) is closed: a whole sign-off run gives SIGNOFF PASS at every
level, `vxp_bank` (29 checks), `vxp_keysort` (27) and `kopje_vxp` (30, with both partitions'
verdicts read in). Every level is routed to GDS with no router violations, and the project's own
checks (flat timing across the hierarchy, level targets, the scan flush of every chain and the
four-state reset check) pass. Revision B, the timing ECO to 1.0625 GHz, has not started.

RTL freeze: commit 0a61763. Later RTL changes need a reason from a report, a review or a failing
test. The die outline is fixed at 362.88 x 192.51 um (ratio 1.88, long side north).

The figures below come from `make all`, `make signoff-LEVEL` and `make -k checks flush-final` run on
a clean build folder at commit 813d10c, whose RTL, constraints and flow are those of commit 1c02151
(runs route-3 and signoff-2 in [runs/README.rst](runs/README.rst)). Timing is the sign-off's own,
from extracted parasitics at SS for setup and FF for hold. Excerpts of the sign-off reports are in
[runs/signoff.rst](runs/signoff.rst) and the main figures in [runs/signoff.csv](runs/signoff.csv).

| Target (requirements) | Goal | Measured | Source |
|---|---|---|---|
| Core clock, revision A | 0.9804 ns | met at every level: setup slack +0.144 ns (bank), +0.090 ns (key-and-sort), +0.208 ns (top) | sign-off |
| Hold, SS and FF | no negative slack, 8 ps uncertainty | +12.3 ps (bank), +12.1 ps (key-and-sort), +9.9 ps (top) | sign-off |
| Flat timing across the hierarchy | no negative slack | setup +74.4 ps, hold +9.7 ps (func); setup +845.5 ps, hold +30.3 ps (shift) | `make checks` |
| Tile period | at most 2,068 cycles | 2,050 cycles | workload run |
| SLVT share | at most 35% | 1.6% of 62,859 cells (top 2.9%) | `make checks` |
| Starting utilization | 53% bank, 50% key-and-sort | 52.9%, 49.5% | `make checks` |
| Plain channels | at most 12 um | 11.664 um | `make checks` |
| Outline | about 2:1, long side north | 362.88 x 192.51 um, 1.88 | `make checks` |
| Routing layers | partitions to M6, top to M7 | as set, no signal above | sign-off routing |
| Static IR drop | 3% per rail (1.5% per level) | 0.31% (bank), 0.25% (key-and-sort), 1.37% (top, VDD); 1.68% at most summed | sign-off ir |
| Power, workload run at SS | no limit set | 14.13 mW a bank, 3.04 mW key-and-sort, 63.27 mW in all | sign-off power |
| Cells | about 109,000 placed (estimate) | 62,859 placed, 41,814 synthesized; see the specification's Sizes | flow |
| Scan | 16 chains | 16 chains flushed in the final netlists | `make flush-final` |

Open items:

- Revision B (1.0625 GHz by timing ECO) is not started. The key-and-sort partition keeps +89 ps of
  setup slack at 0.9804 ns, more than the 39 ps that the faster clock takes.
- The SRAM has no layout and only a typical timing view in the kit, so its paths, its power and the
  drop around it are estimates, and it is a black box in DRC and LVS.
- The placed size is well under the requirements' estimate of 109,000 cells; the specification
  gives the reason.
- The sign-off limits plan twice the requirements' cell estimates for each level (38,000 a bank,
  46,000 key-and-sort, 20,000 top, against 19,000, 23,000 and 10,000). This stands as an open item
  in `signoff/pending`; it changes no verdict, since the design is smaller than either.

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
| `make all` | every level through floorplan, scan, grid, placement, clock tree, routing, fill and GDS |
| `make signoff` | all of the above, a whole sign-off run of every level, the scan flush of the final netlists and the project's own checks |
| `make checks` | flat timing across the hierarchy, the level targets and the four-state reset check |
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

- [doc/specification.rst](doc/specification.rst): the design, its units, clocking, floorplan and sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and every outcome seen at the pins
- [doc/design_review.rst](doc/design_review.rst): the review findings and the run that covers each
- [doc/budgets.rst](doc/budgets.rst): the partition port budgets
- [doc/integration.rst](doc/integration.rst): what the SoC must provide around the block
- [runs/](runs/): the runs table and a record of each run that decided something
