# Ardmore-ECS release 3.0 sign-off configuration: release 1.3's function at the 1.0 GHz targets, laid out anew in the
# compact slot of 254.172 x 196.2 um

include = "signoff/ardmore_ecs_compact.limits.toml"
design = "design_compact.json"

[files]
synth = "build/compact/synth/ardmore_ecs.v"
def = "build/compact/pnr/final/6_final.def"
gds = "build/compact/pnr/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ardmore_ecs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ardmore_ecs_shift.sdc"]

# project models: a write replaces the word
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into 16 chains after global placement"

# AXI4-Lite fields that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "accesses are word aligned, so address bits 1:0 are ignored, and no writable field reaches above bit 19"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

# Resets, asynchronous at the pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.sync_stage1"]
reason = "core_rst_n enters a two-flop synchronizer in the core_clk domain, whose output resets the domain synchronously"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.sync_stage1"]
reason = "cfg_rst_n enters a two-flop synchronizer in the cfg_clk domain, whose output resets the domain synchronously"
