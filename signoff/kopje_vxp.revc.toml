# Kopje-VXP top level, revision C
include = ["signoff/kopje_vxp.limits.toml", "signoff/kopje_vxp.common.toml"]
name = "kopje_vxp-revc"
design = "designs/revc/kopje_vxp.json"

# The layout under judgement: the ECO's on A2, or A2's own with -D build=build for its timing at the new clock.
[vars]
build = "build/revc"

[files]
synth = "build/kopje_vxp/synth/netlist.v"
def = "$build/kopje_vxp/final.def"
gds = "$build/kopje_vxp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/revc/kopje_vxp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revc/kopje_vxp.shift.sdc"]

# Partition views from their revision C layouts
[[macro]]
name = "vxp_bank"
lef = "$build/vxp_bank/abstract/vxp_bank.lef"
gds = "$build/vxp_bank/final.gds"
lib = { slow = "$build/vxp_bank/abstract/ss.lib", typical = "$build/vxp_bank/abstract/tt.lib", fast = "$build/vxp_bank/abstract/ff.lib" }

[[macro]]
name = "vxp_keysort"
lef = "$build/vxp_keysort/abstract/vxp_keysort.lef"
gds = "$build/vxp_keysort/final.gds"
lib = { slow = "$build/vxp_keysort/abstract/ss.lib", typical = "$build/vxp_keysort/abstract/tt.lib", fast = "$build/vxp_keysort/abstract/ff.lib" }

# The timing ECO starts from the routed A2 layout and keeps all but sizes and buffers.
[frozen]
start = "build/kopje_vxp/final.def"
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
