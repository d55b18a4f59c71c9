# ECO route trials beside the clock trunk
# Generator of the figures in runs/eco_route_trial.rst. It reads a copy of a routed database from
# $build_dir/7_route.odb and never writes it back. TRIAL chooses the trial, and ROUTE_METHOD the route of the nets
# and hold trials.
source flow/scripts/settings.tcl
set_thread_count 4
set trial $::env(TRIAL)
set method [expr {[info exists ::env(ROUTE_METHOD)] ? $::env(ROUTE_METHOD) : "keep"}]
set trial_dir $build_dir/trial
file mkdir $trial_dir
read_db $build_dir/7_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
source flow/scripts/trunk_spacing.tcl
puts "Trial $trial on $build_dir/7_route.odb"

# Find the trunk nets and note their paths
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule != "NULL" && [$rule getName] == "clock_trunk" && [$net getWire] != "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
set trunk_before [dict create]
foreach net [trunk_nets] {
  dict set trunk_before [$net getName] [wire_path $net]
}
puts "[dict size $trunk_before] trunk nets"

# List the routed signal nets outside the trunk
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {![$net isSpecial] && [$net getWire] != "NULL" && ($rule == "NULL" || [$rule getName] != "clock_trunk")} {
      lappend nets $net
    }
  }
  return $nets
}

# Run the check and report whether it passed
proc run_check {title nets} {
  puts "Check $title: [llength $nets] nets"
  if {[catch {check_trunk_spacing $nets} result]} {
    puts "Check $title stopped: $result"
  } else {
    puts "Check $title passed with $result gaps at trunk pins"
  }
}

# Compare the trunk and every other kept wire with the notes taken before
proc compare_wires {kept_paths} {
  set changed {}
  foreach net [trunk_nets] {
    set name [$net getName]
    if {![dict exists $::trunk_before $name] || [dict get $::trunk_before $name] != [wire_path $net]} {
      lappend changed $name
    }
  }
  puts "Trunk nets with the same path: [expr {[dict size $::trunk_before] - [llength $changed]}] of\
    [dict size $::trunk_before] ([llength [trunk_nets]] routed now)"
  foreach name $changed {
    puts "  trunk net changed: $name"
  }
  set moved 0
  dict for {name path} $kept_paths {
    set net [[ord::get_db_block] findNet $name]
    if {$net == "NULL" || $path != [wire_path $net]} {
      incr moved
      puts "  kept net changed: $name"
    }
  }
  puts "Other kept nets changed by the router: $moved of [dict size $kept_paths]"
}

# Route the given nets again as the ECO stage does
# Each net loses its wire, the global router runs with the APB pin tracks blocked, and the detailed router runs
# with the trunk kept (keep) or with the trunk's rule lifted from the kept trunk nets, as before (lift). A stop
# with DRT-1231 takes the pin's net up too and starts again, as in the ECO stage.
proc route_nets {nets method} {
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment $::signal_layers 0.25
  feedthrough_block_m5 global
  global_route -congestion_report_file $::trial_dir/congestion.rpt -verbose
  feedthrough_draw_guides
  feedthrough_block_m5 detail
  set report $::trial_dir/drc_${::trial}_$method.rpt
  set route_log $::trial_dir/route_${::trial}_$method.log
  file delete -force $report
  set start [clock seconds]
  for {set attempt 1} {1} {incr attempt} {
    if {$method == "keep"} {
      set failed [catch {tee -file $route_log "detailed_route_keeping_trunk $report"} error]
    } else {
      set lifted {}
      foreach net [trunk_nets] {
        lappend lifted [list $net [$net getNonDefaultRule]]
        $net setNonDefaultRule NULL
      }
      set failed [catch {tee -file $route_log "detailed_route -output_drc $report -verbose 1"} error]
      foreach item $lifted {
        lassign $item net rule
        $net setNonDefaultRule $rule
      }
    }
    if {!$failed} {
      break
    }
    set channel [open $route_log]
    set pin_lines [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt == 4 || [llength $pin_lines] == 0} {
      error "trial: the detailed route failed ($error)"
    }
    set pin_name [lindex $pin_lines end]
    set separator [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$separator - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets $net
    puts "Route $attempt stopped at $pin_name: [$net getName] routed again for access"
  }
  set seconds [expr {[clock seconds] - $start}]
  set channel [open $report]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  puts [format "Detailed route (%s) of %d nets: %d markers, %d min %02d s" $method [llength $nets] $markers \
    [expr {$seconds / 60}] [expr {$seconds % 60}]]
  return $nets
}

# Note the path of every net that the route must keep
proc kept_paths {routed} {
  set paths [dict create]
  foreach net [signal_nets] {
    if {[lsearch -exact $routed $net] < 0} {
      dict set paths [$net getName] [wire_path $net]
    }
  }
  return $paths
}

# Trial types: every routed wire rewritten as FIXED and back, and its data compared
if {$trial == "types"} {
  proc wire_data {net} {
    set wire [$net getWire]
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
  }
  set count 0
  set differ 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] == "NULL"} {
      continue
    }
    incr count
    set data [wire_data $net]
    set_wire_type $net FIXED
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    $decoder next
    set fixed [expr {[$decoder getWireType] == "FIXED"}]
    set_wire_type $net ROUTED
    if {!$fixed || $data != [wire_data $net]} {
      incr differ
      puts "Wire type round trip differs: [$net getName]"
    }
  }
  puts "Wire type round trip: $count routed nets, $differ differ"
}

# Trial pins: the route's own wires against the trunk, gaps at the trunk pins apart
if {$trial == "pins"} {
  run_check "of every routed signal net" [signal_nets]
}

# Trial check: one untouched copy and two changed ones
# Every routed signal net is checked each time. The added wires belong to the signal net nearest the middle of the
# longest M5 trunk segment.
if {$trial == "check"} {
  set m2 [$tech findLayer M2]
  set m5 [$tech findLayer M5]

  # Find the longest M5 trunk segment and a signal net near its middle
  set best ""
  foreach net [trunk_nets] {
    foreach rectangle [wire_rectangles $net] {
      lassign $rectangle layer x_low y_low x_high y_high
      if {$layer == "M5" && ($best == "" || $y_high - $y_low > [lindex $best 5] - [lindex $best 3])} {
        set best [linsert $rectangle 0 $net]
      }
    }
  }
  lassign $best trunk_net - x_low y_low x_high y_high
  set middle [expr {($y_low + $y_high) / 2}]
  puts [format "Longest M5 trunk segment: %s, x %.3f to %.3f um, y %.3f to %.3f um" [$trunk_net getName] \
    [expr {double($x_low) / $units}] [expr {double($x_high) / $units}] [expr {double($y_low) / $units}] \
    [expr {double($y_high) / $units}]]
  set nearest ""
  foreach net [signal_nets] {
    set box [$net getTermBBox]
    set distance [expr {abs([$box xCenter] - $x_high) + abs([$box yCenter] - $middle)}]
    if {[llength [$net getBTerms]] == 0 && ($nearest == "" || $distance < [lindex $nearest 1])} {
      set nearest [list $net $distance]
    }
  }
  set moved_net [lindex $nearest 0]

  set checked [signal_nets]
  run_check "on the untouched copy" $checked

  # Add one M2 wire at the default spacing below a trunk pin's access
  set pin_trunk ""
  foreach net [trunk_nets] {
    foreach rectangle [wire_rectangles $net] {
      lassign $rectangle layer left bottom right top
      if {$layer == "M2" && $pin_trunk == ""} {
        foreach iterm [$net getITerms] {
          set box [$iterm getBBox]
          if {$left <= [$box xCenter] && $right >= [$box xCenter] && $bottom <= [$box yMax] && $top >= [$box yMin]} {
            set pin_trunk [list $net $left $bottom $right $top [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            break
          }
        }
      }
    }
  }
  lassign $pin_trunk net left bottom right top pin_name
  set y [expr {$bottom - [$m2 getSpacing] - [$m2 getWidth] / 2}]
  set x [[[$block findInst [lindex [split $pin_name /] 0]] findITerm [lindex [split $pin_name /] end]] getBBox]
  set x [$x xCenter]
  set encoder [odb::dbWireEncoder]
  $encoder append [$moved_net getWire]
  $encoder newPath $m2 ROUTED
  $encoder addPoint [expr {$x - 18}] $y
  $encoder addPoint [expr {$x + 18}] $y
  $encoder end
  puts [format "Added 0.036 um of M2 to %s, %.3f um below the M2 of %s at its pin %s" [$moved_net getName] \
    [expr {double([$m2 getSpacing]) / $units}] [$net getName] $pin_name]
  run_check "with a gap at a trunk pin" $checked

  # Add one micron of M5 at 0.020 um beside the long trunk segment, away from its pins
  set x [expr {$x_high + 20 + [$m5 getWidth] / 2}]
  $encoder append [$moved_net getWire]
  $encoder newPath $m5 ROUTED
  $encoder addPoint $x [expr {$middle - 500}]
  $encoder addPoint $x [expr {$middle + 500}]
  $encoder end
  puts [format "Added 1 um of M5 to %s, 0.020 um east of %s at y %.3f um" [$moved_net getName] \
    [$trunk_net getName] [expr {double($middle) / $units}]]
  run_check "with a gap beside the long trunk segment" $checked
}

# Trial nets: ten nets beside the trunk routed again
# The nets are the signal nets with the longest wire within a pitch beyond the rule's spacing of a trunk wire on
# M3 to M6, away from the pins, without ports.
if {$trial == "nets"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source flow/scripts/feedthrough_wires.tcl
  set bin 2000
  foreach net [trunk_nets] {
    foreach rectangle [wire_rectangles $net] {
      lassign $rectangle layer x_low y_low x_high y_high
      if {$layer ni {M3 M4 M5 M6}} {
        continue
      }
      set layer_rule [[$block findNonDefaultRule clock_trunk] getLayerRule [$tech findLayer $layer]]
      set grow [expr {[$layer_rule getSpacing] + [[$tech findLayer $layer] getPitch]}]
      set box [list [expr {$x_low - $grow}] [expr {$y_low - $grow}] [expr {$x_high + $grow}] [expr {$y_high + $grow}]]
      lassign $box x_low y_low x_high y_high
      for {set i [expr {$x_low / $bin}]} {$i <= $x_high / $bin} {incr i} {
        for {set j [expr {$y_low / $bin}]} {$j <= $y_high / $bin} {incr j} {
          lappend bins($layer,$i,$j) $box
        }
      }
    }
  }
  set lengths {}
  foreach net [signal_nets] {
    if {[llength [$net getBTerms]] > 0 || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set length 0
    foreach rectangle [wire_rectangles $net] {
      lassign $rectangle layer x_low y_low x_high y_high
      set best 0
      for {set i [expr {$x_low / $bin}]} {$i <= $x_high / $bin} {incr i} {
        for {set j [expr {$y_low / $bin}]} {$j <= $y_high / $bin} {incr j} {
          if {![info exists bins($layer,$i,$j)]} {
            continue
          }
          foreach box $bins($layer,$i,$j) {
            lassign $box left bottom right top
            set dx [expr {min($x_high, $right) - max($x_low, $left)}]
            set dy [expr {min($y_high, $top) - max($y_low, $bottom)}]
            if {$dx > 0 && $dy > 0} {
              set best [expr {max($best, $dx, $dy)}]
            }
          }
        }
      }
      incr length $best
    }
    if {$length > 0} {
      lappend lengths [list [$net getName] $length]
    }
  }
  set chosen {}
  foreach item [lrange [lsort -integer -decreasing -index 1 $lengths] 0 9] {
    lassign $item name length
    lappend chosen [$block findNet $name]
    puts [format "Chosen net %s: %.2f um beside the trunk" $name [expr {double($length) / $units}]]
  }
  run_check "of the ten nets as the route stage left them" $chosen
  set kept [kept_paths $chosen]
  set routed [route_nets $chosen $method]
  run_check "of the ten nets routed again ($method)" $routed
  compare_wires $kept
}

# Trial hold: hold buffers beside named trunk nets
# Each buffer goes on the data input of a register whose pin lies within 1.5 um of an M1 to M3 wire of the named
# trunk nets, next to its leaf buffers, and stands at that pin. No flavour is swapped. The changed cells are then
# legalized with every other cell locked, and the nets whose pins changed or moved, and the nets with M1 or M2
# over the new cells, are routed again as in the ECO stage.
if {$trial == "hold"} {
  source flow/scripts/corners.tcl
  read_spef -corner slow $build_dir/7_route.spef
  read_spef -corner fast $build_dir/7_route.spef
  set ::clock_tree_built 1
  source flow/scripts/constraints.tcl
  source flow/scripts/feedthrough_wires.tcl
  set named_trunk [split [expr {[info exists ::env(TRIAL_TRUNK)] ? $::env(TRIAL_TRUNK) \
    : "clknet_3_6_0_splat_clock clknet_4_7_0_core_clk_regs clknet_4_2_0_core_clk_regs clknet_4_13_0_core_clk_regs"}]]
  set per_trunk 5
  set reach 1500

  # Note each cell's footprint and each net's pins and wire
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
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set pins_before([$net getName]) [net_pins $net]
    }
  }
  remove_fillers
  feedthrough_dont_touch 1

  # Choose the register inputs beside each named trunk net
  foreach name $named_trunk {
    set queue($name) {}
    set trunk_net [$block findNet $name]
    if {$trunk_net == "NULL"} {
      error "trial: no trunk net $name"
    }
    set boxes {}
    foreach rectangle [wire_rectangles $trunk_net] {
      if {[lindex $rectangle 0] in {M1 M2 M3}} {
        lappend boxes [lrange $rectangle 1 end]
      }
    }
    set candidates {}
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach pin_name {D SI} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm == "NULL" || [$iterm getNet] == "NULL" || [llength [[$iterm getNet] getITerms]] < 2} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0 || [dict exists $::feedthrough_cells [[net_driver $net] getName]]} {
          continue
        }
        set pin_box [$iterm getBBox]
        set best 1e9
        foreach box $boxes {
          lassign $box left bottom right top
          set dx [expr {max(0, $left - [$pin_box xMax], [$pin_box xMin] - $right)}]
          set dy [expr {max(0, $bottom - [$pin_box yMax], [$pin_box yMin] - $top)}]
          set best [expr {min($best, hypot($dx, $dy))}]
        }
        if {$best <= $reach} {
          lappend candidates [list $iterm $best]
        }
      }
    }
    foreach item [lsort -real -index 1 $candidates] {
      lappend queue($name) [lappend item $name]
    }
    puts "Trunk net $name: [llength $boxes] rectangles on M1 to M3, [llength $candidates] register inputs within\
      [expr {$reach / double($units)}] um"
  }

  # List a trunk net's M1 and M2 segments as the ECO stage reads them for access
  proc trunk_low_segments {net} {
    set segments {}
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
      if {$last == ""} {
        set last [list $x $y]
      }
      lassign $last last_x last_y
      if {[[$decoder getLayer] getName] in {M1 M2}} {
        lappend segments [list [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] [expr {max($x, $last_x)}] \
          [expr {max($y, $last_y)}]]
      }
      set last [list $x $y]
    }
    return $segments
  }
  set trunk_segments {}
  foreach net [trunk_nets] {
    foreach segment [trunk_low_segments $net] {
      lappend trunk_segments [linsert $segment 0 [$net getName]]
    }
  }

  # Add a buffer at each chosen pin, and legalize the new cells alone
  # A buffer that lands under a trunk net's M1 or M2 would have that trunk net routed again by the ECO stage, so it
  # is taken out again and the next register input of the same trunk net is tried.
  set margin [expr {2 * [[$tech findLayer M2] getPitch]}]
  set chosen {}
  set rejected {}
  for {set round 1} {$round <= 6} {incr round} {
    foreach name $named_trunk {
      set have [llength [lsearch -all -exact -index 2 $chosen $name]]
      while {$have < $per_trunk && [llength $queue($name)] > 0} {
        set queue($name) [lassign $queue($name) item]
        lassign $item iterm distance
        set net [$iterm getNet]
        if {[lsearch -exact -index 1 $chosen [$net getName]] >= 0 || [lsearch -exact $rejected [$net getName]] >= 0} {
          continue
        }
        set box [$iterm getBBox]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
          -load_pins [get_pins $pin] -buffer_name trial_hold -net_name trial_hold_net \
          -location [list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]]]
        set buffer [[sta::sta_to_db_inst $buffer] getName]
        lappend chosen [list $buffer [$net getName] $name $distance $pin]
        incr have
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      if {[info exists before($inst_name)] && $before($inst_name) == [footprint $inst]
          && [$inst getPlacementStatus] == "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set under {}
    foreach item $chosen {
      lassign $item buffer net_name trunk_name
      set box [[$block findInst $buffer] getBBox]
      foreach segment $trunk_segments {
        lassign $segment trunk_net left bottom right top
        if {$right >= [$box xMin] - $margin && $left <= [$box xMax] + $margin
            && $top >= [$box yMin] - $margin && $bottom <= [$box yMax] + $margin} {
          lappend under $item
          puts "Round $round: $buffer on $net_name lands under the M1 or M2 of $trunk_net, taken out"
          break
        }
      }
    }
    if {[llength $under] == 0} {
      break
    }
    foreach item $under {
      remove_buffers [get_cells [lindex $item 0]]
      lappend rejected [lindex $item 1]
      set chosen [lsearch -all -inline -not -exact $chosen $item]
    }
  }
  foreach item $chosen {
    lassign $item buffer net_name trunk_name distance pin
    set location [[$block findInst $buffer] getLocation]
    puts [format "Hold buffer %s on %s before %s, pin %.3f um from trunk net %s, placed at (%.3f, %.3f)" $buffer \
      $net_name $pin [expr {$distance / $units}] $trunk_name [expr {[lindex $location 0] / double($units)}] \
      [expr {[lindex $location 1] / double($units)}]]
  }
  feedthrough_dont_touch 0

  # Find the nets whose pins changed, moved or are new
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

  # Find the nets with M1 or M2 over the new cells
  set margin [expr {2 * [[$tech findLayer M2] getPitch]}]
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
  set trunk_rerouted {}
  foreach net [concat [dict values $touched] [dict values $access]] {
    set rule [$net getNonDefaultRule]
    if {$rule != "NULL" && [$rule getName] == "clock_trunk"} {
      lappend trunk_rerouted [$net getName]
    }
  }
  puts "[llength $chosen] hold buffers, [llength $changed_boxes] new or changed cells, [dict size $touched] nets touched,\
    [dict size $access] routed again for access, trunk nets among them: [llength $trunk_rerouted]"
  foreach name [lsort $trunk_rerouted] {
    dict unset trunk_before $name
  }

  # Route them and check them
  set routed [concat [dict values $touched] [dict values $access]]
  set kept [kept_paths $routed]
  set routed [route_nets $routed $method]
  run_check "of the nets routed for the hold buffers ($method)" $routed
  compare_wires $kept
  write_db $trial_dir/hold_$method.odb
}
