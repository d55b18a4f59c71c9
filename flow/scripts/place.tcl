# Detailed placement
source flow/scripts/settings.tcl
set_thread_count $thread_count
read_db $build_dir/5_1_global_place.odb
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
source flow/scripts/macro_gates.tcl
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Put each register file's clock gates beside its clock pins
# The gates stand just outside the halo on the pin edge, the read gate nearest the macro, so that the gated
# clock nets stay short and both pins see the gate's edge at once. Each macro clock pin loads its gate with
# 25 fF, which gives the RTL's ICGx1 an edge of about 380 ps at SS, so the gates take the strongest size.
set halo [ord::microns_to_dbu $macro_halo]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set gate_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  set offset $halo
  foreach pin {rclk wclk} {
    set pin_box [[$inst findITerm $pin] getBBox]
    set gate [macro_clock_gate $inst $pin]
    $gate swapMaster $gate_master
    set gate_width [$gate_master getWidth]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [[$gate getMaster] getHeight] / 2}]
    if {[$pin_box xMax] >= [$macro_box xMax]} {
      set x [expr {[$macro_box xMax] + $offset}]
    } else {
      set x [expr {[$macro_box xMin] - $offset - $gate_width}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set offset [expr {$offset + $gate_width}]
    incr gate_count
  }
}
puts "Placed $gate_count register file clock gates beside their pins"

# Legalize the global placement
detailed_placement
estimate_parasitics -placement

# Repair setup, then legalize again
repair_timing -setup -repair_tns 100 -verbose
detailed_placement

# Trade slack for leakage
# Synthesis gives SLVT to a third of the cells, over the specification's limit of 32%. Power recovery
# swaps cells with slack to slower flavours and sizes, and legalizing follows because sizes change.
repair_timing -recover_power 100
detailed_placement

# Restore a setup margin on the paths that recovery made critical
# Placement estimates read about 55 ps of slack better than global-route parasitics on this block, so the
# repair aims 50 ps above zero.
estimate_parasitics -placement
repair_timing -setup -setup_margin 50 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the new cells to the supplies and check the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/5_place.odb
source flow/scripts/place_reports.tcl
