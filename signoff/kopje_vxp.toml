# Kopje-VXP top level
include = ["signoff/kopje_vxp.limits.toml", "signoff/kopje_vxp.$views.toml"]
design = "designs/kopje_vxp.json"

# The partitions come as routed views, or as their RTL ports alone for a check before their layout.
[vars]
views = "layout"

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
