# Kopje-VXP bank partition, revision C
include = ["signoff/vxp_bank.limits.toml", "signoff/vxp_bank.common.toml"]
name = "vxp_bank-revc"
design = "designs/revc/vxp_bank.json"

# The layout under judgement: the ECO's on A2, or A2's own with -D build=build for its timing at the new clock.
[vars]
build = "build/revc"

[files]
synth = "build/vxp_bank/synth/netlist.v"
def = "$build/vxp_bank/final.def"
gds = "$build/vxp_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/revc/vxp_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revc/vxp_bank.shift.sdc"]

# The timing ECO starts from the routed A2 layout and keeps all but sizes and buffers.
[frozen]
start = "build/vxp_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "revision C is a timing ECO on the signed-off A2 layout, layout revision 2 of revision A"

# Revision C's clock
[[goal]]
figure = "period_ns"
min = 0.8888
max = 0.8888

# Instances resized, added, removed or moved, as a share of revision A's logic cells
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (logic_cells - cells_added + cells_removed)"
max = 4.0
