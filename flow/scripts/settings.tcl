# Flow settings by stage

# Files
set build_dir build/flow
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
} else {
  set sdc_file constraints/viu_func.sdc
}

# Floorplan
# The 3:2 outline was sized from the first synthesis for 54% utilization and froze with the RTL of release 1.0.
# Later releases keep it, so that the chip's footprint and pin positions do not move.
set die_width 138.672
set die_height 92.448
set core_margin 1.35
set macro_halo 1.08
set channel_width 20.0
set pair_gap 5.4
set side_pin_pitch 0.384
set edge_pin_pitch 0.288

# Placement
set place_density 0.72
set tap_distance 25

# Routing
# Clock nets without register pins, the trunk among them, are held to M5 and M6 by the global router.
set signal_layers M2-M6
set clock_layers M5-M6

# Timing
set thread_count 8

# Hold repair margin
# On run AZ's route, the endpoints that the route stage's repair left within 5 ps of its margin read hold at FF at
# most 9.8 ps worse on the extracted wires than on the global routes' estimate (a held splat D pin), 9.7 ps on a
# free-running register's D pin, 8.2 ps at a register file input and 6.8 ps on a scan link. The margin is the worst
# of them and the 5 ps goal.
set hold_margin 15.0
