# Kopje-VXP key-and-sort partition, revision B
include = ["signoff/vxp_keysort.limits.toml", "signoff/vxp_keysort.common.toml"]
name = "vxp_keysort-revb"
design = "designs/revb/vxp_keysort.json"

# The layout under judgement: the ECO's on A2, or A2's own with -D build=build for its timing at the new clock.
[vars]
build = "build/revb"

[files]
synth = "build/vxp_keysort/synth/netlist.v"
def = "$build/vxp_keysort/final.def"
gds = "$build/vxp_keysort/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/revb/vxp_keysort.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revb/vxp_keysort.shift.sdc"]

# The timing ECO starts from the routed A2 layout and keeps all but sizes and buffers.
[frozen]
start = "build/vxp_keysort/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "revision B is a timing ECO on the signed-off A2 layout, layout revision 2 of revision A"

# Revision B's clock
[[goal]]
figure = "period_ns"
min = 0.9412
max = 0.9412

# Instances resized, added, removed or moved, as a share of revision A's logic cells
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (logic_cells - cells_added + cells_removed)"
max = 4.0
