# Kopje-VXP key-and-sort partition, C3: C2 with its power recovered in place
include = ["signoff/vxp_keysort.limits.toml", "signoff/vxp_keysort.common.toml"]
name = "vxp_keysort-c3"
design = "designs/revc/vxp_keysort.json"

[vars]
build = "build/c3"

[files]
synth = "build/vxp_keysort/synth/netlist.v"
def = "$build/vxp_keysort/final.def"
gds = "$build/vxp_keysort/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/revc/vxp_keysort.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revc/vxp_keysort.shift.sdc"]

# The power recovery starts from the routed C2 layout and keeps all but thresholds and sizes.
[frozen]
start = "build/revc/vxp_keysort/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "C3 is C2 with thresholds swapped and cells downsized in place on its placement and routing"

# Revision C's clock
[[goal]]
figure = "period_ns"
min = 0.8888
max = 0.8888
