# Partition views from their routed layouts

[[macro]]
name = "vxp_bank"
lef = "build/vxp_bank/abstract/vxp_bank.lef"
gds = "build/vxp_bank/final.gds"
lib = { slow = "build/vxp_bank/abstract/ss.lib", typical = "build/vxp_bank/abstract/tt.lib", fast = "build/vxp_bank/abstract/ff.lib" }

[[macro]]
name = "vxp_keysort"
lef = "build/vxp_keysort/abstract/vxp_keysort.lef"
gds = "build/vxp_keysort/final.gds"
lib = { slow = "build/vxp_keysort/abstract/ss.lib", typical = "build/vxp_keysort/abstract/tt.lib", fast = "build/vxp_keysort/abstract/ff.lib" }
