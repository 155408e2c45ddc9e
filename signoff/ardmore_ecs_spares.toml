# Ardmore-ECS release 1.2 sign-off configuration: spare-cell clusters on release 1.1

include = "signoff/ardmore_ecs.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/ardmore_ecs.v"
def = "build/spares/pnr/final/6_final.def"
gds = "build/spares/pnr/final/6_final.gds"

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

# The layout of release 1.1, to which the stage only adds the spare clusters and their tie cells
[frozen]
start = "build/eco/pnr/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*"]
reason = "the spare cells and the tie cells that hold their inputs are the release's only new cells, and the tie nets joining them its only new nets"

# Size of the stage, from the block specification (section Spare cells): 25 clusters of 27 spare cells and
# 6 tie cells, 825 cells. Sign-off counts the 50 spare flops as changes of the clock tree, which its except
# allows, and not as added cells, so cells_added is the other 775. Only the 150 tie nets are new. Release 1.1's
# ECO saw the router move 21% more nets than it had routed (572 routed, 690 counted, run eco-1), so the margin
# allows a quarter more than the tie nets.
[[goal]]
figure = "cells_added"
min = 775
max = 775

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 188
