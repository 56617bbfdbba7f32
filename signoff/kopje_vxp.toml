# Kopje-VXP top level
include = "signoff/kopje_vxp.limits.toml"
design = "designs/kopje_vxp.json"

[files]
synth = "build/kopje_vxp/synth/netlist.v"
def = "build/kopje_vxp/final.def"
gds = "build/kopje_vxp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kopje_vxp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kopje_vxp.shift.sdc"]

# The SRAM is inside the banks and needs its entry here too.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched after the floorplan"

[power]
workload = "test=workload"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own two-flop synchronizer with asynchronous assertion"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are on no chain, so shift leaves the reset paths as in func"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.commit_req$*", "u_cdc.snap_ack$*", "u_cdc.reg_notice$*", "u_cdc.core_notice_ack$*"]
reason = "commit request, snapshot acknowledge, register reset notice and the acknowledge of the core notice, toggles or levels from reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.commit_ack$*", "u_cdc.snap_req$*", "u_cdc.core_notice$*", "u_cdc.reg_notice_ack$*"]
reason = "commit acknowledge, snapshot request, core reset notice and the acknowledge of the register notice, toggles or levels from clk into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.commit_payload*"]
reason = "the commit payload is held while its request toggle crosses, and the core loads it only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.g_snap*.source_part*"]
reason = "the counter snapshot is held while its request toggle crosses, and the register side loads it only when the synchronized toggle changes"
