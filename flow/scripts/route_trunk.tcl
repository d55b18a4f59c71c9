# Clock trunk route
source flow/scripts/settings.tcl
set_thread_count $thread_count
read_db $build_dir/7_1_route.odb
source flow/scripts/corners.tcl
set block [ord::get_db_block]
set report_dir $build_dir/reports
set stage 7_route
source flow/scripts/feedthrough_wires.tcl

# Take the clock trunk's wires up
# Routed together with every other net, the trunk loses the free M5 tracks under the APB strip to signal nets
# and keeps only 85.0% to 86.8% of its wire on M5 and M6 (runs AN, AO, AP, AR). Routed again alone, on the
# same guides and beside the kept wires of every other net, it reached 93.4% on a copy of run AP's route.
set trunk_count 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule != "NULL" && [$rule getName] == "clock_trunk" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr trunk_count
  }
}
puts "Clock trunk nets taken up: $trunk_count"
if {$trunk_count == 0} {
  error "route: no routed net has the clock_trunk rule"
}

# Take the long feedthrough wires up too
# Routed together with every other net, 29 or 30 of the 51 long wires leave their pin tracks for open M5 beside a
# strap or between the return-chain pins (run AP: 89 um of apb_pwrite_out one to six tracks off), where their
# neighbours differ, and the window at FF failed by 5.7 ps. Left there, their free pin tracks went to the trunk
# routed alone (run AS: clknet_2_2_0_readout_clock for 11.8 um on the track of apb_paddr_out[11]), and the ECO
# stage's route of the long wires then had to rip untouched nets up and stopped with DRT-1231. Routed with the
# trunk on their own guides, only the six whose tracks run into straps leave them, as in runs AI to AL and AR.
set long_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^apb_((psel|penable|pwrite|paddr|pwdata)_out.*|pclk_out)$} [$bterm getName]]} {
    odb::dbWire_destroy [[$bterm getNet] getWire]
    incr long_count
  }
}
puts "Long feedthrough wires taken up: $long_count"

# Route the trunk and the long wires again on the rest of the route
# To clear a marker beside a new wire, the router can rip up a kept net whose pin has no access point in this
# route, whose pin access covers only the nets without wires, and then it stops with DRT-1231 (run BC's first
# try: the D pin of a normalizer flop under the APB strip). Such a net loses its wire too and the route starts
# again, at most four times, as in the ECO stage.
feedthrough_draw_guides
set route_log $report_dir/7_route_detail.log
for {set attempt 1} {[catch {tee -file $route_log "detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1"} error]} \
    {incr attempt} {
  set channel [open $route_log]
  set pin_lines [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$attempt == 4 || [llength $pin_lines] == 0} {
    error "route: the detailed route of the trunk failed ($error)"
  }
  set pin_name [lindex $pin_lines end]
  set separator [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
  if {$inst == "NULL"} {
    error "route: no cell for the pin $pin_name of DRT-1231"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Trunk route $attempt stopped at $pin_name: [$net getName] routed again for access"
}
check_antennas -report_file $report_dir/7_antennas.rpt

# Fill every row between the cells, keeping the taps
# Each flavour needs fillers of its own, because the placer keeps the threshold implants apart.
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
feedthrough_dont_touch 0
global_connect
check_placement -verbose

write_db $build_dir/7_route.odb

# Extract the wires for the reports and the ECO
# The kit has one set of extraction rules, so this one file serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_route.spef

# Time the routed block on its extracted wires
read_spef -corner slow $build_dir/7_route.spef
read_spef -corner fast $build_dir/7_route.spef
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
source flow/scripts/timing_reports.tcl

# Report the splat generators' and the held splat's clock arrivals on the extracted wires
# With both corners loaded, a pin's latest arrival is the slow corner's and its earliest the fast corner's.
set splat_registers [get_cells -hierarchical -filter "ref_name=~SDFH*" u_splat_view*]
set held_registers [get_cells -hierarchical -filter "ref_name=~SDFH*" *u_bank/held_*]
foreach {title cells} [list "Splat generators" $splat_registers "Held splat" $held_registers] {
  set pins [get_pins -of_objects $cells -filter "name==CLK"]
  foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
    set values [lmap pin $pins {get_property $pin $property}]
    puts [format "%s: %d clock pins, %.1f to %.1f ps at %s, mean %.1f ps" $title [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner \
      [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
  }
}
set path [find_timing_paths -path_delay min -scenes fast \
  -from $splat_registers -to [get_pins -of_objects $held_registers -filter "name==D"]]
puts [format "Splat generators into the held splat: hold %.1f ps at FF" [get_property $path slack]]

# Save a picture of the routed block without the power grid
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/7_route.png
