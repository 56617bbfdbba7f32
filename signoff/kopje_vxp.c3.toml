# Kopje-VXP top level, C3: C2 with its power recovered in place
include = ["signoff/kopje_vxp.limits.toml", "signoff/kopje_vxp.common.toml"]
name = "kopje_vxp-c3"
design = "designs/revc/kopje_vxp.json"

[vars]
build = "build/c3"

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

# Partition views from their C3 layouts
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

# The power recovery starts from the routed C2 layout and keeps all but thresholds and sizes.
[frozen]
start = "build/revc/kopje_vxp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "C3 is C2 with thresholds swapped and cells downsized in place on its placement and routing"

# Revision C's clock
[[goal]]
figure = "period_ns"
min = 0.8888
max = 0.8888
