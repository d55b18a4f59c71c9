# Routing
source flow/scripts/settings.tcl
set_thread_count $thread_count
read_db $build_dir/6_cts.odb
source flow/scripts/corners.tcl
set block [ord::get_db_block]
set report_dir $build_dir/reports
set stage 7_route

# Build the APB feedthroughs in their final form
# This route is the block's final one, so the feedthrough cells stand under their pins before it and every
# other wire is routed clear of the APB pin columns. The supplies are joined first, because global_connect
# leaves a cell that is marked dont-touch alone. The netlist changes ahead of the first parasitic estimate,
# which repair would otherwise find out of date (EST-0104).
source flow/scripts/feedthrough.tcl
global_connect
detailed_placement
feedthrough_dont_touch 1

# Read the constraints with the tree built
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
set_wire_rc -clock -layer M5

# Route globally on M2 to M6, with M5 kept free between the APB pins
# A quarter of each layer's tracks is kept back for the detailed router, as the platform does.
set_global_routing_layer_adjustment $signal_layers 0.25
feedthrough_block_m5 global
pin_access
global_route -congestion_report_file $report_dir/7_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "After global route:"
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes
# Slew is repaired to 15% inside its limit. The detailed routes add a few picoseconds to the global routes'
# estimate (run X: scan-enable leaves at 287.9 ps repaired to a 10% margin, 290.9 ps routed), and the scan nets
# are held 10% inside the limit.
repair_design -slew_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold is repaired without taking setup below the 25 ps target, since the flow's extraction of the routed block
# read the sign-off figure exactly on run AM (+9.5 ps in both), and to the margin of the settings.
repair_timing -hold -hold_margin $hold_margin -setup_margin 25 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair_timing.rpt
estimate_parasitics -global_routing
puts "After repair on global routes:"
report_worst_slack -max
report_worst_slack -min

# Check antennas on the global routes
check_antennas -report_file $report_dir/7_antennas_global.rpt

# Route in detail, with each long feedthrough wire on its pin's M5 track
feedthrough_draw_guides
feedthrough_block_m5 detail
detailed_route -output_drc $report_dir/7_1_route_drc.rpt -verbose 1
write_db $build_dir/7_1_route.odb
