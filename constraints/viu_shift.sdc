# Glaslyn-VIU scan shift constraints

# Read the options
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Read the core period
source [file join [file dirname [info script]] core_period.tcl]

# Define the shift clocks
# The tester shifts every chain at 10 ns, and every clock takes the APB uncertainty.
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk_in]
create_generated_clock -name apb_pclk_fwd -source [get_ports apb_pclk_in] -divide_by 1 [get_ports apb_pclk_out]
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the scan controls
# scan_en is high so that every scan flop takes SI, and test_mode is high so that the tester's resets bypass
# the reset synchronizers. Both also open the clock gates, but OpenSTA passes no rising edge through an ICG
# whose SE is held at 1, so a value on the ports would leave the gated registers and the register files
# without a clock. Each value goes on the pins that its port reaches past buffers, the gates' SE pins aside.
source [file join [file dirname [info script]] control_pins.tcl]
set scan_selects [control_select_pins scan_en]
if {[llength $scan_selects] > 0} {
  set_case_analysis 1 $scan_selects
}
set_case_analysis 1 [control_select_pins test_mode]

# Model the drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports m_axis_*]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the register file
# fakeregfile_64x64 has a typical view only, so its delays take 10% either way at every corner. Its setup
# and hold times both grow by 10%, and for a check the early derate is the one that scales hold.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# Budget the scan chains
# Chains 0 to 6 shift on core_clk and chain 7 on apb_pclk. The chip's wiring to the east channel takes
# 40% of the shift cycle on each side of the block.
set scan_budget 4000
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# Budget the scan controls at the clock gates
# The gates' SE pins see scan_en and test_mode as the tester drives them, over the same wiring as the scan
# ports, so both take the scan budget against the core shift clock.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $scan_budget $scan_controls
set_input_delay {*}$core_outside -min 0 $scan_controls

# Bound scan_en at the APB gates
# The two shift clocks have no phase relation, so scan_en reaches the two gates of the APB domain as a
# crossing. It keeps a bound of one shift period, and its hold check is cut because scan_en stays still while
# the chains shift.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks apb_pclk]

# Budget the functional ports
# The functional ports keep their functional budgets, which are loose against the shift clocks.
set west_inputs [get_ports {s0_axis_* s1_axis_*}]
set_input_delay {*}$core_outside -max 360 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set east_outputs [get_ports m_axis_*]
set_output_delay {*}$core_outside -max 450 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs
set apb_inputs [get_ports {apb_psel_in* apb_penable_in apb_pwrite_in apb_paddr_in* apb_pwdata_in* apb_prdata_in* apb_pready_in apb_pslverr_in}]
set apb_outputs [get_ports {apb_psel_out* apb_penable_out apb_pwrite_out apb_paddr_out* apb_pwdata_out* apb_prdata_out* apb_pready_out apb_pslverr_out}]
set_input_delay {*}$apb_outside -max 2150 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Bound the asynchronous resets
# The tester holds both resets still while it shifts. Each is bounded from its pin to its synchronizer by
# one core period, as in functional mode, and the removal check is cut.
set core_reset_sync [get_cells {u_core_reset_sync/*_stage$*}]
set apb_reset_sync [get_cells {u_apb_reset_sync/*_stage$*}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports frame_rstn_in] -to $core_reset_sync
set_false_path -hold -from [get_ports frame_rstn_in] -to $core_reset_sync
set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_presetn_in] -to $apb_reset_sync
set_false_path -hold -from [get_ports apb_presetn_in] -to $apb_reset_sync

# Bound the reset feedthroughs
# The resets pass to the copy below without a clock, so they keep their functional bound from pin to pin.
set_max_delay 200 -from [get_ports frame_rstn_in] -to [get_ports frame_rstn_out]
set_false_path -hold -from [get_ports frame_rstn_in] -to [get_ports frame_rstn_out]
set_max_delay 200 -from [get_ports apb_presetn_in] -to [get_ports apb_presetn_out]
set_false_path -hold -from [get_ports apb_presetn_in] -to [get_ports apb_presetn_out]

# Bound the clock crossings
# Every register that a crossing reaches, a synchronizer's first stage included, is a scan flop that takes
# SI while scan_en is high, so the crossing's data is never captured while the chains shift. The tester's two
# shift clocks have no phase relation either, so each crossing keeps its functional bound and its hold check
# is cut.
foreach {start capture} {
  {u_cdc/held_set*} core_clk
  {u_cdc/config_request$*} core_clk
  {u_cdc/status_acknowledge$*} core_clk
  {u_cdc/config_loaded$*} apb_pclk
  {u_cdc/status_held*} apb_pclk
  {u_cdc/status_request$*} apb_pclk
} {
  set_max_delay $core_period -ignore_clock_latency -from [get_cells $start] -to [get_clocks $capture]
  set_false_path -hold -from [get_cells $start] -to [get_clocks $capture]
}
