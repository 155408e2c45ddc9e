# Ardmore-ECS 1.2 GHz grade: scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
set shift_period 5000
create_clock -name core_clk -period $shift_period [get_ports core_clk]

# Both pins carry the same 200 MHz shift clock. cfg_clk stays a clock generated from core_clk, as in function,
# so that the two domains remain one synchronous pair and the paths between them are timed alike in both modes.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Pin skew between the two clocks
# The chip delivers core_clk and cfg_clk on separate pins within 50 ps of each other, either way round, so every
# path between the domains gets that skew on top of its uncertainty at both corners.
set clock_pin_skew 50
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {30 + $clock_pin_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {8 + $clock_pin_skew}]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros come with a typical view alone, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# Port drive and load
# Hand-off timing views are written with SDC_NO_DRIVING_CELL set, because the parent adds its own driver.
if {!([info exists ::env(SDC_NO_DRIVING_CELL)] && $::env(SDC_NO_DRIVING_CELL))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Asynchronous resets
# Both resets are asynchronous at the pins and enter two-flop synchronizers. Each gets a zero delay on its own
# clock, so that the timer starts a path there, and the bound below replaces the clock's setup check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]

# Bound the pin-to-first-stage delay of both resets rather than cut it, because they are asynchronous.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]

# A synchronizer's first stage needs no hold check on an asynchronous pin.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Port budgets, counted from the mean clock arrival at the registers
proc set_port_budget {outside delay ports} {
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Every port, 40% of the shift period
set budget [expr {0.4 * $shift_period}]
set_port_budget $cfg_outside $budget {s_axil_*}
set_port_budget $core_outside $budget {s_axis_* m_data_* m_par* m_seal_* m_credit_enable scan_en}

# Scan
# The cfg_clk flops form chain 15 of their own, so that chain's ports count from cfg_clk.
set cfg_chain 15
set core_scan_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != $cfg_chain} {
    lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set_port_budget $core_outside $budget $core_scan_ports
set_port_budget $cfg_outside $budget "scan_in\[$cfg_chain\] scan_out\[$cfg_chain\]"
