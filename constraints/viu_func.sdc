# Glaslyn-VIU functional constraints

# Read the options
# The flow sets scan_controls_free to keep the shift paths live, and clock_tree_built once the tree exists.
if {![info exists ::scan_controls_free]} {
  set ::scan_controls_free 0
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Read the core period
source [file join [file dirname [info script]] core_period.tcl]

# Define the core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Define the APB clock and its feedthrough
set apb_period 5000
set apb_setup_uncertainty 150
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk_in]
create_generated_clock -name apb_pclk_fwd -source [get_ports apb_pclk_in] -divide_by 1 [get_ports apb_pclk_out]
set_clock_uncertainty -setup $apb_setup_uncertainty [get_clocks {apb_pclk apb_pclk_fwd}]
set_clock_uncertainty -hold 8 [get_clocks {apb_pclk apb_pclk_fwd}]

# Propagate the clocks once the tree is built
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the scan controls
if {!$::scan_controls_free} {
  # Hold scan_en and test_mode low, as in operation. The scan flops then take D, the clock gates follow
  # their enables and the reset synchronizers stay in circuit.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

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
# The reference registers and their arrivals are taken when this file is read, so after the tree it must be
# read with the parasitics already estimated.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# Budget the west streams
set west_inputs [get_ports {s0_axis_* s1_axis_*}]
set_input_delay {*}$core_outside -max 360 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs

# Budget the east stream
set east_outputs [get_ports m_axis_*]
set_output_delay {*}$core_outside -max 450 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# Budget the APB request
# The request inputs are signed off 150 ps later than the 2.0 ns budget, the lag of the three copies above.
set apb_request_budget 2150
set apb_request [get_ports {apb_psel_in* apb_penable_in apb_pwrite_in apb_paddr_in* apb_pwdata_in*}]
set_input_delay {*}$apb_outside -max $apb_request_budget $apb_request
set_input_delay {*}$apb_outside -min 0 $apb_request

# Bound the APB return chain
# The return inputs drive only the OR gates in front of the return outputs, which keep the 2.0 ns output
# budget. Arriving 2450 ps into the cycle, the inputs leave exactly 400 ps from pin to pin once the setup
# uncertainty is taken off. A set_max_delay would not do, because OpenSTA adds the port delays to it.
set apb_output_budget 2000
set return_budget 400
set return_arrival [expr {$apb_period - $apb_setup_uncertainty - $apb_output_budget - $return_budget}]
set return_inputs [get_ports {apb_prdata_in* apb_pready_in apb_pslverr_in}]
set return_outputs [get_ports {apb_prdata_out* apb_pready_out apb_pslverr_out}]
set_input_delay {*}$apb_outside -max $return_arrival $return_inputs
set_input_delay {*}$apb_outside -min 0 $return_inputs
set_output_delay {*}$apb_outside -max $apb_output_budget $return_outputs
set_output_delay {*}$apb_outside -min 0 $return_outputs

# Check the APB feedthrough window
# Each forward output may lag apb_pclk_out by up to 50 ps and must never lead it. The request inputs count
# from the arrival of apb_pclk at the reference register, late for setup and early for hold, but
# apb_pclk_fwd reaches no register and counts from apb_pclk_out. The output delays on apb_pclk_fwd take
# those two arrivals back, so that each forward output is compared with apb_pclk_out alone. Setup then
# holds the lag to 50 ps for a request 2150 ps late, and hold keeps it at least the hold uncertainty for
# one on time. Before the tree there is no reference register and nothing to take back.
set forward_lag 50
set reference_late 0
set reference_early 0
if {[dict exists $apb_outside -reference_pin]} {
  set reference_late [get_property [dict get $apb_outside -reference_pin] arrival_max_rise]
  set reference_early [get_property [dict get $apb_outside -reference_pin] arrival_min_rise]
}
set forward_required [expr {$apb_period - $apb_setup_uncertainty - $apb_request_budget - $forward_lag}]
set forward_outside [at_mean_arrival apb_pclk_fwd]
set forward_outputs [get_ports {apb_psel_out* apb_penable_out apb_pwrite_out apb_paddr_out* apb_pwdata_out*}]
set_output_delay {*}$forward_outside -max [expr {$forward_required - $reference_late}] $forward_outputs
set_output_delay {*}$forward_outside -min [expr {-$reference_early}] $forward_outputs

# Budget the scan ports
# Chains 0 to 6 are stitched on core_clk and chain 7 on apb_pclk. Until the flow stitches them, scan_in
# drives nothing and scan_out is tied low. With scan_en low the shift paths are not timed here.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 360 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 450 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 360 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 450 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# Budget the free scan controls
if {$::scan_controls_free} {
  # Time scan_en and test_mode from both clocks, each at its own registers. Both are static while the clocks
  # run, so they get the whole cycle, and the launch of one clock is not checked at the other's registers.
  set scan_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -max 0 $scan_controls
  set_input_delay {*}$core_outside -min 0 $scan_controls
  set_input_delay {*}$apb_outside -max 0 -add_delay $scan_controls
  set_input_delay {*}$apb_outside -min 0 -add_delay $scan_controls
  set_false_path -from [get_clocks core_clk] -through $scan_controls -to [get_clocks apb_pclk]
  set_false_path -from [get_clocks apb_pclk] -through $scan_controls -to [get_clocks core_clk]
}

# Bound the clock crossings
# Each crossing starts at a register of viu_cdc. One core period is at most half the time that a request
# takes through its two-flop synchronizer in either direction, so H and the status copy settle before the
# request that qualifies them is seen. The hold checks are cut because the two clocks have no phase relation.
set crossing_bound $core_period

# Bound H into the active set
set held_set [get_cells {u_cdc/held_set*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_set -to [get_clocks core_clk]
set_false_path -hold -from $held_set -to [get_clocks core_clk]

# Bound the configuration request
set config_request [get_cells {u_cdc/config_request$*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $config_request -to [get_clocks core_clk]
set_false_path -hold -from $config_request -to [get_clocks core_clk]

# Bound the configuration acknowledge
set config_loaded [get_cells {u_cdc/config_loaded$*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $config_loaded -to [get_clocks apb_pclk]
set_false_path -hold -from $config_loaded -to [get_clocks apb_pclk]

# Bound the status holding register
set status_held [get_cells {u_cdc/status_held*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $status_held -to [get_clocks apb_pclk]
set_false_path -hold -from $status_held -to [get_clocks apb_pclk]

# Bound the status request
set status_request [get_cells {u_cdc/status_request$*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $status_request -to [get_clocks apb_pclk]
set_false_path -hold -from $status_request -to [get_clocks apb_pclk]

# Bound the status acknowledge
set status_acknowledge [get_cells {u_cdc/status_acknowledge$*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $status_acknowledge -to [get_clocks core_clk]
set_false_path -hold -from $status_acknowledge -to [get_clocks core_clk]

# Bound the asynchronous resets
# Both resets may be asserted at any time and are released through their synchronizers. Each is bounded
# from its pin to its synchronizer by one core period, and the removal check is cut because the two stages
# absorb a release that lands near the clock edge.
set reset_bound $core_period
set core_reset_sync [get_cells {u_core_reset_sync/*_stage$*}]
set apb_reset_sync [get_cells {u_apb_reset_sync/*_stage$*}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports frame_rstn_in] -to $core_reset_sync
set_false_path -hold -from [get_ports frame_rstn_in] -to $core_reset_sync
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports apb_presetn_in] -to $apb_reset_sync
set_false_path -hold -from [get_ports apb_presetn_in] -to $apb_reset_sync

# Bound the reset feedthroughs
# The resets pass to the copy below without a clock, so they are bounded from pin to pin in place of the
# window, by the 150 ps that the clock feedthrough may take and the 50 ps that a forward output may lag.
set reset_feedthrough_bound 200
set_max_delay $reset_feedthrough_bound -from [get_ports frame_rstn_in] -to [get_ports frame_rstn_out]
set_false_path -hold -from [get_ports frame_rstn_in] -to [get_ports frame_rstn_out]
set_max_delay $reset_feedthrough_bound -from [get_ports apb_presetn_in] -to [get_ports apb_presetn_out]
set_false_path -hold -from [get_ports apb_presetn_in] -to [get_ports apb_presetn_out]
