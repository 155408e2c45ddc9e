# Ardmore-ECS 1.2 GHz grade: layout flow

# Time function with scan_en left free, so that placement, clock tree and repair also see the shift paths. The
# shift paths are then timed at the functional clock, which is stricter than shift. Sign-off holds scan_en in
# each of its own modes.
set ::sdc_scan_en_free 1
source [file join [file dirname [file normalize [info script]]] ardmore_ecs_1g2_func.sdc]

# Scan enable at the shift budget
# scan_en changes only in shift, where the 5 ns clock and its 40% port delay
# leave its paths 3,000 ps inside the block (ardmore_ecs_1g2_shift.sdc), and
# function holds it at 0. Left free here at 833 ps, its tree took SLVT buffers
# that no mode needs, so its paths get the shift budget for setup, four
# core_clk or two cfg_clk periods, and keep their hold check at the launch
# edge. Both counts are of the capturing clock's periods.
set_multicycle_path -setup -end 4 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold -end 3 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -setup -end 2 -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_multicycle_path -hold -end 1 -from [get_ports scan_en] -to [get_clocks cfg_clk]
