# Kopje-VXP top level: settings of the layouts with the overflow mark, A4, B4, C4, A5, B5 and C5
# They are those of the earlier revisions, but vx_tdata[245], the mark, is no longer constant.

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

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in", "u_keysort.scan_in"]
modes = ["func"]
reason = "scan data reaches the partitions' chains, whose flops select it only while scan_en is high, and scan_en is held low in func"

[[allow]]
what = "constant_output"
names = [
  "vx_tdata[53]", "vx_tdata[54]", "vx_tdata[55]", "vx_tdata[56]", "vx_tdata[57]", "vx_tdata[58]",
  "vx_tdata[59]", "vx_tdata[60]", "vx_tdata[61]", "vx_tdata[62]", "vx_tdata[63]", "vx_tdata[117]",
  "vx_tdata[118]", "vx_tdata[119]", "vx_tdata[120]", "vx_tdata[121]", "vx_tdata[122]", "vx_tdata[123]",
  "vx_tdata[124]", "vx_tdata[125]", "vx_tdata[126]", "vx_tdata[127]", "vx_tdata[181]", "vx_tdata[182]",
  "vx_tdata[183]", "vx_tdata[184]", "vx_tdata[185]", "vx_tdata[186]", "vx_tdata[187]", "vx_tdata[188]",
  "vx_tdata[189]", "vx_tdata[190]", "vx_tdata[191]", "vx_tdata[246]", "vx_tdata[247]",
  "vx_tdata[248]", "vx_tdata[249]", "vx_tdata[250]", "vx_tdata[251]", "vx_tdata[252]", "vx_tdata[253]",
  "vx_tdata[254]", "vx_tdata[255]",
]
reason = "bits 63 to 53 of each output slot are zero by the interface's slot format, but bit 53 of slot 3, the overflow mark"

[[allow]]
what = "unread_input"
names = [
  "pt_tdata[56]", "pt_tdata[57]", "pt_tdata[58]", "pt_tdata[59]", "pt_tdata[60]", "pt_tdata[61]",
  "pt_tdata[62]", "pt_tdata[63]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
  "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "pt_tdata bits 63 to 56 are reserved and not read, and every register holds at most 16 bits, so reg_wdata bits 31 to 16 are not read"
