# Kopje-VXP top level, A2: layout revision 2 of revision A, a new layout of all layers with the rows
# held back from the die edges
include = ["signoff/kopje_vxp.limits.toml", "signoff/kopje_vxp.common.toml"]
name = "kopje_vxp-a2"
design = "designs/a2/kopje_vxp.json"

[vars]
build = "build"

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

# Partition views from their A2 layouts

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
