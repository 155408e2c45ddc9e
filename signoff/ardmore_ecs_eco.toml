# Ardmore-ECS release 1.1 sign-off configuration: the error-counter clear as an ECO on release 1.0

include = "signoff/ardmore_ecs.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/ardmore_ecs.v"
def = "build/eco/pnr/final/6_final.def"
gds = "build/eco/pnr/final/6_final.gds"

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

# The layout of release 1.0, which the ECO changes only where the new logic goes
# The excepted cells are the gates of release 1.0 that fed only the changed registers, which the ECO's sweep
# removes once their cones are replaced (the list that build/eco/pnr/reports/eco_changes.rpt gives).
[frozen]
start = "build/pnr/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "remap9454", "remap9455", "remap9464", "remap9465", "u_config._1907_", "u_config._1908_", "u_config._1909_",
  "u_config._1910_", "u_config._1912_", "u_config._1913_", "u_config._1915_", "u_config._1916_", "u_config._1917_",
  "u_config._1918_", "u_config._1919_", "u_config._1920_", "u_config._1921_", "u_config._1922_", "u_config._1923_",
  "u_config._1924_", "u_config._1925_", "u_config._1926_", "u_config._1927_", "u_config._1928_", "u_config._1929_",
  "u_config._1930_", "u_config._1931_", "u_config._1933_", "u_config._1934_", "u_config._1935_", "u_config._1936_",
  "u_config._1937_", "u_config._1938_", "u_config._1939_", "u_config._1940_", "u_config._1941_", "u_config._1942_",
  "u_config._1943_", "u_config._1944_", "u_config._1945_", "u_config._1946_", "u_config._1947_", "u_config._1948_",
  "u_config._1949_", "u_config._1950_", "u_config._1951_", "u_config._1952_", "u_config._1953_", "u_config._1954_",
  "u_config._1956_", "u_config._1957_", "u_config._1958_", "u_config._1959_", "u_config._1960_", "u_config._1961_",
  "u_config._1962_", "u_config._1963_", "u_config._1964_", "u_config._1965_", "u_config._1966_", "u_config._1967_",
  "u_config._1968_", "u_config._1969_", "u_config._1970_", "u_config._1971_", "u_config._1972_", "u_config._1973_",
  "u_config._1974_", "u_config._1975_", "u_config._1976_", "u_config._1977_", "u_config._1978_", "u_config._1979_",
  "u_config._1980_", "u_config._1981_", "u_config._1982_", "u_config._1983_", "u_config._1984_", "u_config._1985_",
  "u_config._1986_", "u_config._1987_", "u_config._1988_", "u_config._1989_", "u_config._1990_", "u_config._1991_",
  "u_config._1992_", "u_config._1993_", "u_config._1994_", "u_config._1995_", "u_config._1996_", "u_config._1997_",
  "u_config._1998_", "u_config._1999_", "u_config._2000_", "u_config._2001_", "u_config._2002_", "u_config._2003_",
  "u_config._2004_", "u_config._2005_", "u_config._2155_", "u_config._2156_", "u_config._2157_", "u_config._2158_",
  "u_config._2159_", "u_config._2160_"
]
reason = "the old cones of HDR_ERRORS, TLAST_ERRORS and the response's error bit drive nothing once the new cones are in, so the ECO removes them"

# Size of the ECO, from the patch (run eco-1): the 33 changed registers' cones hold 295 cells in the patched
# netlist and read 115 nets of release 1.0, each through one new buffer; 105 gates of release 1.0 are left
# without a load, and their 105 output nets go with them; 572 nets change their pins. The margins leave 10%
# for repair buffers on the new logic and for neighbouring nets that the router moves.
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 105

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 750
