# Kopje-VXP top level, A1: revision A with its supply shapes cut to the die by a metal-only ECO
include = ["signoff/kopje_vxp.limits.toml", "signoff/kopje_vxp.common.toml"]
name = "kopje_vxp-a1"
design = "designs/a1/kopje_vxp.json"

[vars]
build = "build/a1"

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

# Partition views from their A1 layouts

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

# The metal-only ECO starts from the routed revision A layout and changes supply shapes alone.
[frozen]
start = "build/kopje_vxp/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pin_order", "outline", "pins"]
reason = "A1 is a metal-only ECO on the signed-off revision A layout that cuts supply shapes back to the die"

# No instance resized, added, removed or moved
[[goal]]
figure = "changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# The frozen check counts the two supply nets, VDD and VSS, as rerouted, since their straps are cut
# back to the die. Every signal net keeps its wires, so a third rerouted net is a fault of the ECO.
[[goal]]
figure = "nets_rerouted"
max = 2
