# Kopje-VXP key-and-sort partition, A3: A2 with its power recovered in place
include = ["signoff/vxp_keysort.limits.toml", "signoff/vxp_keysort.common.toml"]
name = "vxp_keysort-a3"
design = "designs/a2/vxp_keysort.json"

[vars]
build = "build/a3"

[files]
synth = "build/vxp_keysort/synth/netlist.v"
def = "$build/vxp_keysort/final.def"
gds = "$build/vxp_keysort/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vxp_keysort.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxp_keysort.shift.sdc"]

# The power recovery starts from the routed A2 layout and keeps all but thresholds and sizes.
[frozen]
start = "build/vxp_keysort/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "A3 is A2 with thresholds swapped and cells downsized in place on its placement and routing"
