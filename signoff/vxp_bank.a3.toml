# Kopje-VXP bank partition, A3: A2 with its power recovered in place
include = ["signoff/vxp_bank.limits.toml", "signoff/vxp_bank.common.toml"]
name = "vxp_bank-a3"
design = "designs/a2/vxp_bank.json"

[vars]
build = "build/a3"

[files]
synth = "build/vxp_bank/synth/netlist.v"
def = "$build/vxp_bank/final.def"
gds = "$build/vxp_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vxp_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxp_bank.shift.sdc"]

# The power recovery starts from the routed A2 layout and keeps all but thresholds and sizes.
[frozen]
start = "build/vxp_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "A3 is A2 with thresholds swapped and cells downsized in place on its placement and routing"
