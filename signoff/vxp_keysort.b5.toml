# Kopje-VXP key-and-sort partition, B5: C2's timing ECO on A2, judged at revision B's clock
include = ["signoff/vxp_keysort.limits.toml", "signoff/vxp_keysort.common.toml"]
name = "vxp_keysort-b5"
design = "designs/b5/vxp_keysort.json"

[vars]
build = "build/b5"

[files]
synth = "build/vxp_keysort/synth/netlist.v"
def = "$build/vxp_keysort/final.def"
gds = "$build/vxp_keysort/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/b5/vxp_keysort.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b5/vxp_keysort.shift.sdc"]

# The timing ECO of revision C starts from the routed A2 layout and keeps all but sizes and buffers.
[frozen]
start = "build/vxp_keysort/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "the partition is C2's, a timing ECO on the signed-off A2 layout, layout revision 2 of revision A"

# Revision B's clock
[[goal]]
figure = "period_ns"
min = 0.9412
max = 0.9412

# Instances resized, added, removed or moved against the signed-off A2 layout, as a share of its
# logic cells
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (logic_cells - cells_added + cells_removed)"
max = 4.0
