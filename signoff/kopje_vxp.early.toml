# Partitions before their layout, by their RTL ports alone

[[macro]]
name = "vxp_bank"

[[macro]]
name = "vxp_keysort"
