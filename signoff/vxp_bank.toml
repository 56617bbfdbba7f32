# Kopje-VXP bank partition, revision A
include = ["signoff/vxp_bank.limits.toml", "signoff/vxp_bank.common.toml"]
design = "designs/vxp_bank.json"

[files]
synth = "build/vxp_bank/synth/netlist.v"
def = "build/vxp_bank/final.def"
gds = "build/vxp_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vxp_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxp_bank.shift.sdc"]
