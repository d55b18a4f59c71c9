# Timing repair after the clock tree
source flow/scripts/settings.tcl
set_thread_count $thread_count
read_db $build_dir/6_3_scan_order.odb
source flow/scripts/corners.tcl
set block [ord::get_db_block]
set report_dir $build_dir/reports
set stage 6_cts

source flow/scripts/tree_constraints.tcl
puts "Before repair:"
report_worst_slack -max
report_worst_slack -min

# Repair slew and capacitance on the new nets
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 20 -repair_tns 100

# Repair hold with delay cells, keeping setup at its goal
# The platform bars the HB delay cells, and the repair then strings BUFx2 buffers, about 15 ps each at FF. The
# paths left short here are mostly far short: the register files' inputs have a 50 ps hold time, and the west
# inputs arrive with no input delay at the mean register clock. One HB4xp67 gives about 36 ps at FF, so the
# delay cells are freed for this repair alone, and the route stage adds the finer steps on its better wires.
# Hold gets a margin of 10 ps, and setup keeps its 25 ps goal, because an HB4xp67 costs about 73 ps at SS.
# The repair can put a delay cell on a register's output that also feeds logic, and an HB4xp67 into 5 fF costs
# 152 ps at SS, far more than the repair allows for (run BC's first build: a write register's scan link took a bank
# engine's merge to +8.4 ps, and the repair then stopped at its setup goal with 153 cells). Such a cell becomes a
# BUFx2, its input net is left alone, and the repair runs again, at most three times. The route stage mends the
# hold of such a path with the finer buffers, so the nets are free again after.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set kept_nets {}
for {set pass 1} {$pass <= 3} {incr pass} {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R}]
  repair_timing -hold -hold_margin 10 -setup_margin 25 -max_buffer_percent 40
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R}]
  estimate_parasitics -placement
  set given_back 0
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] && [string match HB* [[$inst getMaster] getName]]
        && [get_property [sta::find_pin "[$inst getName]/Y"] slack_max] < 25} {
      $inst swapMaster $buffer_master
      set net [get_nets [[[$inst findITerm A] getNet] getName]]
      set_dont_touch $net
      lappend kept_nets $net
      incr given_back
    }
  }
  puts "Hold repair $pass: delay cells given back as BUFx2 for setup: $given_back"
  if {$given_back == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach net $kept_nets {
  unset_dont_touch $net
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the new cells to the supplies
global_connect

source flow/scripts/timing_reports.tcl
write_db $build_dir/6_cts.odb
