# Ardmore-ECS release 1.3 sign-off configuration: the free-list low flag, made in metal on release 1.2

include = "signoff/ardmore_ecs.limits.toml"
design = "metal/design.json"

[files]
synth = "build/metal/synth/ardmore_ecs.v"
def = "build/metal/pnr/final/6_final.def"
gds = "build/metal/pnr/final/6_final.gds"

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

# The layout of release 1.2, changed in the metal layers alone: the patch takes spare cells of release 1.2 and
# only rewires them. The integration notes (section Fixes in metal) allow wires and vias on M1 outside the
# cells' own shapes, V1 to V6 and M2 to M7, and keep V0 and the layers below it, M7's supply straps, and M8 and
# M9. base_layers holds every cell and fill cell in its place, which keeps V0 and below, and the cells' own M1.
# layers keeps V0, V7, M8, V8 and M9. A layer cannot be held for one net alone, so M7's supply straps are not
# in layers: the patch routes no supply net, and the project's route comparison (make metal-routes) checks that
# the supply wiring is unchanged.
[frozen]
start = "build/spares/pnr/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V0", "V7", "M8", "V8", "M9"]
reason = "release 1.3 takes spare cells of release 1.2 and changes only their connections and the wires of those nets"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch changes the pins of 9 nets: 6 of release 1.2 and 3 new ones (block specification, section Release
# 1.3). The router moved aside 21% more nets than it routed in release 1.1's ECO and 18% more in release 1.2's
# stage, so a quarter more, rounded up, is allowed for nets that it moves here.
[[goal]]
figure = "nets_rerouted"
max = 12

