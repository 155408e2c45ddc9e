# Ardmore-ECS sign-off configuration

include = "signoff/ardmore_ecs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ardmore_ecs.v"
def = "build/pnr/final/6_final.def"
gds = "build/pnr/final/6_final.gds"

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
