# Times in ps, loads in fF. The flow reads this file again after the clock
# tree with ::clock_tree_built set to 1, so every command here can be repeated.

# MODE
# SDC_MODE selects func (the default) or shift for sign-off, or flow for the
# layout flow, which times func and leaves scan_en free.
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift flow}} {
  error "SDC_MODE must be func, shift or flow, not $sdc_mode"
}

set clk_period 937.5
set pclk_period 10000
if {$sdc_mode eq "shift"} {
  set clk_period 10000
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST
# scan_en selects the scan input of every flop and opens every clock gate, so
# each sign-off mode holds it, at 0 in func and at 1 in shift. The flow leaves
# it free, because a port under case analysis gets neither an input buffer
# nor a buffer tree, and it fans out to every flop.
if {$sdc_mode ne "flow"} {
  set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays and their setup
# and hold checks take 10% at every corner. A hold check takes the early
# factor, so both check factors are 1.10 to lengthen setup and hold alike.
foreach macro {fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# PORT BUDGETS
# Outside delays count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

proc interface_budget {clock pattern outside} {
  set inputs [get_ports -filter "direction == input" $pattern]
  set outputs [get_ports -filter "direction == output" $pattern]
  set_input_delay {*}$clock -max $outside $inputs
  set_input_delay {*}$clock -min 0 $inputs
  set_output_delay {*}$clock -max $outside $outputs
  set_output_delay {*}$clock -min 0 $outputs
}

# Blend port (clk)
interface_budget $core_clock bp_* 375

# Tiler link (clk)
interface_budget $core_clock tl_* 420

# AXI manager (clk)
interface_budget $core_clock m_axi_* 470

# APB (pclk)
interface_budget $apb_clock apb_* 5000

# Scan chains
# Chains 0 to 14 shift on clk and chain 15 on pclk. The tester's side is not
# specified, so every scan port gets half the func core period outside the
# block, in both modes.
set scan_outside 468.75
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max $scan_outside [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max $scan_outside [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]

set_input_delay {*}$apb_clock -max $scan_outside [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max $scan_outside [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# The bound is one core clock period in both modes, the time within which a
# crossing's data must settle ahead of the synchronized signal that qualifies it.
set crossing_bound 937.5

# Reset inputs
# rst_n and presetn are asynchronous and reach the first stage of their reset
# synchronizers, and rst_n also the gates that hold the AXI valids low in
# reset, so the wire is bounded and has no hold check. The registers behind
# those gates are cleared before rst_n can rise, so its release never passes.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan enable in the flow
# The flow leaves scan_en free so that it is buffered. It is held steady
# through a shift or a capture, so its tree is bounded like the reset wires.
if {$sdc_mode eq "flow"} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en]
}

# Configuration, pclk to clk
# The request enters a two-flop synchronizer, so its wire is bounded and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb_regs/cfg_req*] -to [get_cells u_apb_regs/u_sync_cfg_req/meta*]
set_false_path -hold -from [get_cells u_apb_regs/cfg_req*] -to [get_cells u_apb_regs/u_sync_cfg_req/meta*]

# The held configuration is stable while the request is up and is sampled only
# after the synchronized request, so its paths are bounded and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb_regs/cfg_hold_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_apb_regs/cfg_hold_*] -to [get_clocks clk]

# The acknowledge enters a two-flop synchronizer, so its wire is bounded and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb_regs/cfg_ack*] -to [get_cells u_apb_regs/u_sync_cfg_ack/meta*]
set_false_path -hold -from [get_cells u_apb_regs/cfg_ack*] -to [get_cells u_apb_regs/u_sync_cfg_ack/meta*]

# Status, clk to pclk
# The request enters a two-flop synchronizer, so its wire is bounded and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb_regs/status_req*] -to [get_cells u_apb_regs/u_sync_status_req/meta*]
set_false_path -hold -from [get_cells u_apb_regs/status_req*] -to [get_cells u_apb_regs/u_sync_status_req/meta*]

# The held status is stable while the request is up and is sampled only after
# the synchronized request, so its paths are bounded and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb_regs/status_hold_*] -to [get_clocks pclk]
set_false_path -hold -from [get_cells u_apb_regs/status_hold_*] -to [get_clocks pclk]

# The acknowledge enters a two-flop synchronizer, so its wire is bounded and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb_regs/status_ack*] -to [get_cells u_apb_regs/u_sync_status_ack/meta*]
set_false_path -hold -from [get_cells u_apb_regs/status_ack*] -to [get_cells u_apb_regs/u_sync_status_ack/meta*]
