# Kopje-VXP top level, A3: A2 with its power recovered in place
include = ["signoff/kopje_vxp.limits.toml", "signoff/kopje_vxp.common.toml"]
name = "kopje_vxp-a3"
design = "designs/a2/kopje_vxp.json"

[vars]
build = "build/a3"

[files]
synth = "build/kopje_vxp/synth/netlist.v"
def = "$build/kopje_vxp/final.def"
gds = "$build/kopje_vxp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kopje_vxp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kopje_vxp.shift.sdc"]

# Partition views from their A3 layouts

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

# The power recovery starts from the routed A2 layout and keeps all but thresholds and sizes.
[frozen]
start = "build/kopje_vxp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "A3 is A2 with thresholds swapped and cells downsized in place on its placement and routing"
