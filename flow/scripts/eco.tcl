# Engineering change on the routed block
source flow/scripts/settings.tcl
set_thread_count $thread_count
read_db $build_dir/7_route.odb
source flow/scripts/corners.tcl
set block [ord::get_db_block]
set report_dir $build_dir/reports
set stage 8_eco

# Read the extracted wires and the constraints with the tree built
read_spef -corner slow $build_dir/7_route.spef
read_spef -corner fast $build_dir/7_route.spef
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
source flow/scripts/feedthrough_wires.tcl
source flow/scripts/macro_gates.tcl
source flow/scripts/trunk_spacing.tcl

# Set the goals of the change
# The flow's extraction of run AM's final block gave exactly the sign-off figures: setup +9.5 ps, hold +5.7 ps
# and the worst slew 293.5 ps at SS and 314.7 ps at FF. The goals are therefore the release targets themselves.
# A net over the 288 ps slew target gets buffers before the route, and a net over 272 ps, 15% inside the 320 ps
# limit, gets the SL flavour on its driver after it. Hold under its goal is mended by flavour swaps after the
# route, and buffers are added before it only where hold fails. The swaps keep every wire, while new cells need
# routes through kept wires: in run AU, two slew buffers on a 275.2 ps net of a normalizer under the APB strip
# and two hold buffers beside a bank engine left ten markers that the router could not clear.
set setup_goal 25.0
set hold_goal 5.0
set buffer_slew_margin 10
set slew_margin 15
set leaf_limit 60.0

# Find the worst register slack of each kind
# The forward feedthroughs are judged one corner at a time, because with both corners loaded the
# generated clock on apb_pclk_out takes the slow corner's latency at the fast corner too.
proc worst_slack {delay} {
  set worst 1e9
  foreach group {core_clk apb_pclk} {
    foreach path [find_timing_paths -path_delay $delay -path_group $group] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Report setup, hold and the worst slew at each corner
proc report_block {title} {
  puts [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $title \
    [worst_slack max] [worst_slack min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach scene {slow fast} {
    report_check_types -max_slew -scenes $scene -max_count 1 -digits 1
  }
}
report_block "Routed block"

# Note each cell's footprint and place, and each net's pins and wire, before the change
# A threshold flavour keeps the outline and the pins, so a flavour swap leaves every wire valid.
proc footprint {inst} {
  return [list [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [footprint $inst]
}
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    lappend signal_nets [$net getName]
    set pins_before([$net getName]) [net_pins $net]
    set path_before([$net getName]) [wire_path $net]
  }
}
remove_fillers
feedthrough_dont_touch 1

# Give the SL flavour to the clock leaves whose sinks see slow edges
# Sign-off holds every clock pin to 60 ps of slew at TT. A leaf whose edge is mostly its wire is nearly as slow
# at TT as at SS (64.8 against 60.5 ps on run U), so a leaf whose slowest sink passes 60 ps at SS is made faster.
# The SL flavour keeps the buffer's outline and wires, and it cured leaf 205 of run W. A leaf that is still slow
# in SL takes the wider BUFx16f, whose input pin lies on a trunk net, so that trunk net is routed again. A bank
# engine gate that drives its registers is a leaf too, and a gate still slow in SL takes the wider ICGx8DC.
proc leaf_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}
proc leaf_driver {net} {
  if {[$net getSigType] != "CLOCK"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match clknet_leaf_* [$net getName]] && $master == "BUFx12_ASAP7_75t_L"} {
        return $driver
      }
      if {[regexp {^ICGx(5|8DC)_ASAP7_75t_L$} $master] && [regexp {u_bank/(select_copy.*\.)?u_(held|write|entry)_clock_gate/} [$driver getName]]} {
        return $driver
      }
      return ""
    }
  }
  return ""
}
set swaps {}
set leaf_swaps 0
set leaf_upsizes {}
foreach net [$block getNets] {
  set driver [leaf_driver $net]
  if {$driver == "" || [leaf_slew $net] <= $leaf_limit} {
    continue
  }
  swap_flavour $driver SL
  incr leaf_swaps
  if {[leaf_slew $net] > $leaf_limit} {
    set wider [expr {[string match ICG* [[$driver getMaster] getName]] ? "ICGx8DC_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}]
    $driver swapMaster [[ord::get_db] findMaster $wider]
    lappend leaf_upsizes [[[$driver findITerm [expr {[string match ICG* $wider] ? "CLK" : "A"}]] getNet] getName]
  } else {
    lappend swaps [list [$driver getName] [[$driver getMaster] getName]]
  }
}
puts "Clock leaves given the SL flavour: $leaf_swaps, of which [llength $leaf_upsizes] widened\
  ([join $leaf_upsizes {, }] routed again)"

# Repair slew, capacitance and fanout on the extracted wires at both corners
# The route's wires are kept, so a net that the route left over the target is mended by a buffer or a stronger
# driver, and the nets of those cells alone are routed again. Setup is repaired by sizing only where it fails.
repair_design -slew_margin $buffer_slew_margin
if {[worst_slack max] < 0} {
  repair_timing -setup -setup_margin $setup_goal
}

# Slow the worst hold path's cells until hold reaches its goal
# One data cell of the worst hold path a round takes the next slower flavour (SL to L, L to R), nearest the
# endpoint first, and keeps it only while setup stays at its goal, or where setup was already below it, no lower.
# A path with no such cell, such as a register's output wired straight to the next scan input, slows its
# launching register instead (run AD: -3.5 ps at FF from write_data[31] to held_green[3]/SI in a bank engine,
# where the capture clock's leaf wire had grown).
proc data_cell {inst flavours} {
  if {[dict exists $::feedthrough_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
    return 0
  }
  set name [[$inst getMaster] getName]
  if {![regexp "_($flavours)\$" $name] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
      return 0
    }
  }
  return 1
}
proc worst_hold_path {} {
  set worst_slack 1e9
  set worst_cells {}
  foreach group {core_clk apb_pclk} {
    foreach path [find_timing_paths -path_delay min -path_group $group] {
      set slack [get_property $path slack]
      if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_cells {}
        foreach point [get_property $path points] {
          set cell [get_cells -quiet -of_objects [get_property $point pin]]
          if {$cell != ""} {
            lappend worst_cells [sta::sta_to_db_inst $cell]
          }
        }
      }
    }
  }
  return [list $worst_slack $worst_cells]
}
proc slow_down {inst} {
  set name [[$inst getMaster] getName]
  regexp {_(SL|L)$} $name -> flavour
  set setup_floor [expr {min($::setup_goal, [worst_slack max])}]
  swap_flavour $inst [expr {$flavour == "SL" ? "L" : "R"}]
  if {[worst_slack max] < $setup_floor} {
    $inst swapMaster [[ord::get_db] findMaster $name]
    return 0
  }
  lappend ::swaps [list [$inst getName] [[$inst getMaster] getName]]
  return 1
}
proc swap_for_hold {title} {
  set slowed 0
  for {set round 0} {$round < 100} {incr round} {
    lassign [worst_hold_path] slack cells
    if {$slack >= $::hold_goal} {
      break
    }
    set changed 0
    set ordered {}
    foreach inst [lreverse $cells] {
      if {[lsearch -exact $ordered $inst] < 0} {
        lappend ordered $inst
      }
    }
    foreach inst $ordered {
      if {[data_cell $inst {SL|L}] && [slow_down $inst]} {
        set changed 1
        break
      }
    }
    if {!$changed} {
      set launch [lindex $cells 0]
      if {[regexp {^SDF.*_(SL|L)$} [[$launch getMaster] getName]] && ![dict exists $::feedthrough_cells [$launch getName]]
          && [slow_down $launch]} {
        puts "Hold path without a data cell: launching register [$launch getName] to [[$launch getMaster] getName]"
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    incr slowed
  }
  puts [format "%s, %d hold swaps: setup %.1f ps, hold %.1f ps" $title $slowed [worst_slack max] [worst_slack min]]
}

# Repair hold where the route left it
# The flavour swaps come first, because they keep every wire. Buffers are added only where hold still fails,
# since their nets must be routed through the kept wires, beside the trunk (run AY: 21 hold buffers for -0.2 ps,
# whose 154 nets came within the trunk's double spacing at 93 places). The repair keeps setup at its goal.
if {[worst_slack min] < $hold_goal} {
  swap_for_hold "Before the route"
}
if {[worst_slack min] < 0} {
  repair_timing -hold -hold_margin $hold_goal -setup_margin $setup_goal
}
report_block "After the changes"

# Legalize the new and changed cells alone
# Every other cell is locked, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) == [footprint $inst] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
feedthrough_dont_touch 0

# Find the nets whose pins changed, moved or are new
# A net is touched when a cell on it was added, removed, moved or given another footprint.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set moved [expr {![info exists pins_before($name)] || $pins_before($name) != [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![info exists before($inst_name)] || $before($inst_name) != [footprint [$iterm getInst]]} {
      set moved 1
    }
  }
  if {$moved && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched $name $net
  }
}

# Clear the M1 and M2 wires of other nets from the new and moved cells
# A cell placed where the route left another net's wire on M1 or M2 would short it, or lose the access to
# its pins. Such a net is routed again too, and counted apart from the touched ones.
set margin [expr {2 * [[[ord::get_db_tech] findLayer M2] getPitch]}]
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) != [footprint $inst]} {
    set box [$inst getBBox]
    lappend changed_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
proc over_boxes {x_low y_low x_high y_high boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x_high >= $left && $x_low <= $right && $y_high >= $bottom && $y_low <= $top} {
      return 1
    }
  }
  return 0
}
set access {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] == "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set reach [$net getTermBBox]
  if {![over_boxes [expr {[$reach xMin] - 1000}] [expr {[$reach yMin] - 1000}] [expr {[$reach xMax] + 1000}] \
      [expr {[$reach yMax] + 1000}] $changed_boxes]} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set last ""
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    set layer [[$decoder getLayer] getName]
    if {$last == ""} {
      set last [list $x $y]
    }
    lassign $last last_x last_y
    if {($layer == "M1" || $layer == "M2")
        && [over_boxes [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] [expr {max($x, $last_x)}] \
             [expr {max($y, $last_y)}] $changed_boxes]} {
      dict set access [$net getName] $net
      break
    }
    set last [list $x $y]
  }
}

# List the trunk nets that are routed again
set trunk_rerouted {}
foreach net [concat [dict values $touched] [dict values $access]] {
  set rule [$net getNonDefaultRule]
  if {$rule != "NULL" && [$rule getName] == "clock_trunk"} {
    lappend trunk_rerouted [$net getName]
  }
}
set channel [open $build_dir/8_eco_trunk_rerouted.txt w]
foreach name [lsort $trunk_rerouted] {
  puts $channel $name
}
close $channel
puts "Trunk nets routed again: [llength $trunk_rerouted] ([join [lsort $trunk_rerouted] {, }])"

# Route the touched nets again and keep every other wire
# Each touched net loses its wire. The global router routes only the nets without wires, with the pin tracks
# between the APB pins blocked as in the route stage, and the detailed router keeps every other wire.
foreach net [concat [dict values $touched] [dict values $access]] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $touched] nets touched by the change and [dict size $access] routed again for access to\
  [llength $changed_boxes] new or changed cells, of [llength $signal_nets] routed signal nets"

# Route only when a cell was added or changed
file delete -force $report_dir/8_eco_drc.rpt
if {[dict size $touched] + [dict size $access] > 0} {
  set_global_routing_layer_adjustment $signal_layers 0.25
  feedthrough_block_m5 global
  global_route -congestion_report_file $report_dir/8_eco_congestion.rpt -verbose
  feedthrough_draw_guides
  feedthrough_block_m5 detail

  # Route the touched nets, keeping the trunk's wires and spacing
  # To clear a marker beside a new wire, the router can rip up an untouched net whose pin has no access point in
  # this route, whose pin access covers only the nets without wires, and then it stops with DRT-1231 (runs AN and
  # AT: input A of the XNOR2x1 view0_bank[0].u_bank/_1938_, on net _0132_, under four M2 and eleven M3 wires of
  # other nets). Such a net loses its wire too, is counted with the nets routed for access, and the route starts
  # again.
  set route_log $report_dir/8_eco_route.log
  for {set attempt 1} {[catch {tee -file $route_log "detailed_route_keeping_trunk $report_dir/8_eco_drc.rpt"} error]} \
      {incr attempt} {
    set channel [open $route_log]
    set pin_lines [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt == 4 || [llength $pin_lines] == 0} {
      error "eco: the detailed route failed ($error)"
    }
    set pin_name [lindex $pin_lines end]
    set separator [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
    if {$inst == "NULL"} {
      error "eco: no cell for the pin $pin_name of DRT-1231"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set access [$net getName] $net
    puts "Route $attempt stopped at $pin_name: [$net getName] routed again for access"
  }

  # Stop on markers that the route left
  set channel [open $report_dir/8_eco_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  if {$markers > 0} {
    error "eco: the route of the touched nets left $markers markers"
  }

  # Stop on routed wires too close to the trunk
  # The route holds the trunk's spacing by obstructions rather than by the rule, so every routed wire is measured
  # against the trunk again.
  check_trunk_spacing [concat [dict values $touched] [dict values $access]]
} else {
  puts "Trunk spacing: no net routed, nothing checked"
}
check_antennas -report_file $report_dir/8_antennas.rpt

# Count the kept and rerouted nets
set kept 0
set changed {}
set removed 0
foreach name $signal_nets {
  set net [$block findNet $name]
  if {[dict exists $touched $name] || [dict exists $access $name]} {
    continue
  }
  if {$net == "NULL"} {
    incr removed
  } elseif {$path_before($name) == [wire_path $net]} {
    incr kept
  } else {
    lappend changed $name
  }
}
puts [format "Nets: %d kept, %d routed again because touched, %d routed again for access, %d removed, %d changed by the router untouched" \
  $kept [dict size $touched] [dict size $access] $removed [llength $changed]]
foreach name [lrange $changed 0 19] {
  puts "  changed untouched: $name"
}

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the database ahead of the extraction, which rewrites the routed wires and drops their patches
write_db $build_dir/8_eco.odb

# Time the block on its new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
read_spef -corner slow $build_dir/8_eco.spef
read_spef -corner fast $build_dir/8_eco.spef
report_block "After the route of the touched nets"

# Give the SL flavour to the clock leaves that the new wires left slow
foreach net [$block getNets] {
  set driver [leaf_driver $net]
  if {$driver != "" && [leaf_slew $net] > $leaf_limit} {
    swap_flavour $driver SL
    lappend swaps [list [$driver getName] [[$driver getMaster] getName]]
    puts [format "Clock leaf %s: driver to SL" [$net getName]]
  }
}

# Give the SL flavour to the drivers of slow signal nets
# A net whose slowest input pin passes 272 ps at either corner has its driver take the SL flavour, which keeps
# its outline and wires. Registers keep their flavour, as in the setup swaps below.
set slew_goal [expr {320.0 * (100 - $slew_margin) / 100.0}]
set driver_swaps 0
foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "" || [[$driver getMaster] isBlock] || [dict exists $feedthrough_cells [$driver getName]]} {
    continue
  }
  set name [[$driver getMaster] getName]
  if {![regexp {_(L|R)$} $name] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $slew_goal} {
    swap_flavour $driver SL
    lappend swaps [list [$driver getName] [[$driver getMaster] getName]]
    puts [format "Net %s at %.1f ps: driver %s to SL" [$net getName] $worst $name]
    incr driver_swaps
  }
}
puts "Slow net drivers given the SL flavour: $driver_swaps"

# Give the R flavour to the register file gates that lead the skew window
# The tree stage hangs each register file gate on a tree net by its estimate of the arrivals. In run AW that put
# four macro pins of view 1 ahead of the earliest flop at SS, by up to 11 ps on the extracted wires, and they set
# the skew (78.7 ps). The R flavour keeps the gate's outline and wires and makes it about 17 ps slower. A gate takes
# it where its macro pin arrives more than skew_aim ahead of the latest core clock pin at SS, 5 ps inside the 75 ps
# skew target. A later macro pin takes hold from the paths into the register file (ren_in of view1_bank[0] fell
# from +8.3 to +1.8 ps in run AW), and in run BB ten swaps at every pin ahead of the earliest flop left hold at
# +3.7 ps. A swap is therefore kept only while setup keeps its goal, or where setup was already below it, no
# more than 0.1 ps lower, and while hold keeps its goal, or no lower where it was below it.
set skew_aim 70.0
set latest_pin 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set latest_pin [expr {max($latest_pin, [get_property $pin arrival_max_rise])}]
}
set gate_floor [expr {$latest_pin - $skew_aim}]
set gate_swaps 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set gate [macro_clock_gate $inst $pin]
    set macro_pin [get_pins "[$inst getName]/$pin"]
    set arrival [get_property $macro_pin arrival_max_rise]
    if {$arrival >= $gate_floor || ![string match *_L [[$gate getMaster] getName]]} {
      continue
    }
    set setup_floor [expr {min($setup_goal, [worst_slack max]) - 0.1}]
    set hold_floor [expr {min($hold_goal, [worst_slack min])}]
    swap_flavour $gate R
    if {[worst_slack max] < $setup_floor || [worst_slack min] < $hold_floor} {
      swap_flavour $gate L
      puts [format "%s/%s at %.1f ps: gate kept in L, R would cost setup or hold" [$inst getName] $pin $arrival]
      continue
    }
    lappend swaps [list [$gate getName] [[$gate getMaster] getName]]
    incr gate_swaps
    puts [format "%s/%s at %.1f ps, latest pin %.1f ps: gate to R, now %.1f ps" [$inst getName] $pin $arrival \
      $latest_pin [get_property $macro_pin arrival_max_rise]]
  }
}
puts "Register file gates given the R flavour: $gate_swaps"

# Swap the worst path's cells to SLVT until setup reaches its goal
# Each swap keeps the cell's outline, so the extracted wires stay valid. A swap is kept only while hold stays at
# its goal, or where hold was already below it, no lower. Clock cells, registers and the feedthroughs keep their
# flavour. Each path is read at once, because a later search frees the paths of the one before.
proc worst_setup_path {} {
  set worst_slack 1e9
  set worst_cells {}
  foreach group {core_clk apb_pclk} {
    foreach path [find_timing_paths -path_delay max -path_group $group] {
      set slack [get_property $path slack]
      if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_cells {}
        foreach point [get_property $path points] {
          lappend worst_cells [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
        }
      }
    }
  }
  return [list $worst_slack $worst_cells]
}
set swapped 0
for {set round 0} {$round < 300} {incr round} {
  lassign [worst_setup_path] slack cells
  if {$slack >= $setup_goal} {
    break
  }
  set changed 0
  foreach inst [lsort -unique $cells] {
    if {![data_cell $inst {L|R}]} {
      continue
    }
    set name [[$inst getMaster] getName]
    set hold_floor [expr {min($hold_goal, [worst_slack min])}]
    swap_flavour $inst SL
    if {[worst_slack min] < $hold_floor} {
      $inst swapMaster [[ord::get_db] findMaster $name]
      continue
    }
    lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
    incr changed
  }
  if {$changed == 0} {
    break
  }
  incr swapped $changed
}
puts [format "After %d setup swaps: setup %.1f ps, hold %.1f ps" $swapped [worst_slack max] [worst_slack min]]

# Slow the worst hold path's cells until hold reaches its goal
swap_for_hold "After the route"
report_block "After the flavour swaps"
set channel [open $build_dir/8_eco_swaps.txt w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
