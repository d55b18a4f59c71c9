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
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts [format "Routed block: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup_slack $hold_slack $slew_violations $capacitance_violations]

# Note each cell's master and place before the change
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers

# Rebuild the APB feedthroughs and keep the repair off them
# The supplies are joined first, because global_connect leaves a cell that is marked dont-touch alone.
source flow/scripts/feedthrough.tcl
global_connect
proc feedthrough_dont_touch {flag} {
  foreach inst [dict values $::feedthrough_cells] {
    $inst setDoNotTouch $flag
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        $net setDoNotTouch $flag
      }
    }
  }
}
feedthrough_dont_touch 1

# Repair on the extracted wires
if {$setup_slack < 0 || $slew_violations > 0 || $capacitance_violations > 0} {
  repair_design
  repair_timing -setup -setup_margin 5
}

# Give hold a margin for the full route below
# The new route moves each hold path by a few picoseconds, and a path whose launching register drives the next
# scan input directly has no cell that the swaps after the route can slow once that register is RVT (run AG:
# +5.4 ps before the route, -2.1 ps after it, on a bank's write_address[3] to a normalizer's scan input). Hold
# therefore goes into the route with 10 ps to spare.
if {$hold_slack < 10.0} {
  repair_timing -hold -hold_margin 10
}

# Upsize the clock leaf buffers whose sinks see slow edges
# Sign-off holds every clock pin to 60 ps of slew at TT. A leaf whose edge is mostly its wire is nearly as slow
# at TT as at SS (64.8 against 60.5 ps on run U), so a leaf whose slowest sink passes 60 ps at SS gets a
# stronger buffer.
set leaf_limit 60.0
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  set driver [net_driver $net]
  if {$worst > $leaf_limit && [[$driver getMaster] getName] == "BUFx12_ASAP7_75t_L"} {
    $driver swapMaster [feedthrough_master BUFx16f_ASAP7_75t_L]
    incr upsized
  }
}
puts "Clock leaves upsized: $upsized"

# Free the feedthroughs again for the placer and the router
feedthrough_dont_touch 0

# Legalize the new and changed cells alone
# Every other cell is locked, so that the global routes stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) == [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the nets on new, resized or moved cells
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) == [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "[dict size $touched] nets on new, resized or moved cells"

# Route every signal net again
# Routing only the touched nets stopped in the second pass with DRT-1231 on a pin of an untouched cell, whose
# access points the old wires had taken. The blockages between the APB pins also move other nets' global
# routes, so the global route is made again as well, with the pin tracks blocked for it.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment $signal_layers 0.25
feedthrough_block_m5 global
global_route -congestion_report_file $report_dir/8_eco_congestion.rpt -verbose
feedthrough_draw_guides
feedthrough_block_m5 detail
detailed_route -output_drc $report_dir/8_eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/8_antennas.rpt

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the database ahead of the extraction, which rewrites the routed wires and drops their patches
write_db $build_dir/8_eco.odb

# Choose flavour swaps that recover setup on the new wires
# The full route takes paths of its own, and a net that crosses a register file can come out twice as long
# as before. A flavour swap keeps each cell's outline and pins, so every wire stays as routed. The swaps are
# chosen here on the extracted block and made by the window stage on the saved database. The feedthroughs
# are left to the window stage.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
read_spef -corner slow $build_dir/8_eco.spef
read_spef -corner fast $build_dir/8_eco.spef
puts [format "Rerouted block: setup %.1f ps, hold %.1f ps" [worst_slack max] [worst_slack min]]

# Give the SL flavour to the clock leaves that the full route left slow
# The full route can take a leaf's wire far from its first path, and a leaf still on BUFx12 whose slowest sink
# passes the leaf limit at SS then takes the SL flavour, which keeps its outline and its wires.
set swaps {}
set leaf_swaps 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {[[$driver getMaster] getName] != "BUFx12_ASAP7_75t_L"} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  if {$worst > $leaf_limit} {
    swap_flavour $driver SL
    lappend swaps [list [$driver getName] [[$driver getMaster] getName]]
    puts [format "Clock leaf %s at %.1f ps: driver to SL" [$net getName] $worst]
    incr leaf_swaps
  }
}
puts "Clock leaves given the SL flavour: $leaf_swaps"

# Give the SL flavour to the drivers of slow signal nets
# The full route can lengthen the net of a weak driver (run Y: an AOI22x1 with 18 fF of wire read 324.5 ps at
# SS in the sign-off extraction, against the cells' 320 ps limit). A signal net whose slowest input pin passes
# 288 ps at SS, 90% of that limit, has its driver take the SL flavour, which keeps its outline and wires.
# Registers keep their flavour, as in the setup swaps below.
set slew_goal 288.0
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

# Swap the worst path's cells to SLVT until setup holds a margin
# repair_timing destroys the wires of every net on a cell that it swaps, so the swaps are made here with
# swapMaster, which keeps them, and the extracted wires stay valid. Clock cells, registers and the
# feedthroughs keep their flavour.
# Each path is read at once, because a later search frees the paths of the one before.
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
set setup_margin 5.0
set swapped 0
for {set round 0} {$round < 200} {incr round} {
  lassign [worst_setup_path] slack cells
  if {$slack >= $setup_margin} {
    break
  }
  set changed 0
  foreach inst [lsort -unique $cells] {
    if {[dict exists $feedthrough_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {![regexp {_(L|R)$} $name] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} {
      swap_flavour $inst SL
      lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  incr swapped $changed
}
puts [format "After %d flavour swaps: setup %.1f ps, hold %.1f ps" $swapped [worst_slack max] [worst_slack min]]

# Slow the worst hold path's cells until hold holds a margin
# One data cell of the worst hold path a round takes the next slower flavour (SL to L, L to R), nearest the
# endpoint first, and keeps it only if setup keeps its margin. A path with no such cell, such as a register's
# output wired straight to the next scan input, slows its launching register instead (run AD: -3.5 ps at FF
# from write_data[31] to held_green[3]/SI in a bank engine, where the capture clock's leaf wire had grown).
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
set hold_margin 2.0
set slowed 0
for {set round 0} {$round < 50} {incr round} {
  lassign [worst_hold_path] slack cells
  if {$slack >= $hold_margin} {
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
    if {[dict exists $feedthrough_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {![regexp {_(SL|L)$} $name -> flavour] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    swap_flavour $inst [expr {$flavour == "SL" ? "L" : "R"}]
    if {[worst_slack max] < $setup_margin} {
      $inst swapMaster [[ord::get_db] findMaster $name]
      continue
    }
    lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
    set changed 1
    break
  }
  if {!$changed} {
    set launch [lindex $cells 0]
    set name [[$launch getMaster] getName]
    if {[regexp {^SDF.*_(SL|L)$} $name -> flavour] && ![dict exists $feedthrough_cells [$launch getName]]} {
      swap_flavour $launch [expr {$flavour == "SL" ? "L" : "R"}]
      if {[worst_slack max] < $setup_margin} {
        $launch swapMaster [[ord::get_db] findMaster $name]
      } else {
        lappend swaps [list [$launch getName] [[$launch getMaster] getName]]
        puts [format "Hold path without a data cell: launching register %s to %s" [$launch getName] \
          [[$launch getMaster] getName]]
        set changed 1
      }
    }
  }
  if {!$changed} {
    break
  }
  incr slowed
}
puts [format "After %d hold swaps: setup %.1f ps, hold %.1f ps" $slowed [worst_slack max] [worst_slack min]]
set channel [open $build_dir/8_eco_swaps.txt w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
