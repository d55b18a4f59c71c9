# Clock trunk spacing

# List the patch offsets of a wire in wire order
# The decoder's getRect takes references that Tcl cannot pass, so each patch's offsets are read from the wire's
# own data instead (opcode 14 and three operands).
proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  return $patches
}

# List the rectangles of a net's wire by routing layer
# Segments take their layer's width, or their rule's, and reach half a width past each point unless the point
# gives its own extension. Vias give their metal enclosures at the point that they stand on.
proc wire_rectangles {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return {}
  }
  set patches [wire_patches $wire]

  # Walk the paths
  set rectangles {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set rule "NULL"
  set last ""
  set patch 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set rule "NULL"
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      set rule "NULL"
      set last [concat [$wire getCoord [$decoder getJunctionValue]] {""}]
    } elseif {$opcode == $odb::dbWireDecoder_VWIRE} {
      error "trunk spacing: [$net getName] has a virtual wire, which this check cannot measure"
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set rule [[$decoder getRule] getNonDefaultRule]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      if {$rule != "NULL" && [set layer_rule [$rule getLayerRule $layer]] != "NULL"} {
        set width [$layer_rule getWidth]
      }
      set half [expr {$width / 2}]
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
      } else {
        lassign [$decoder getPoint] x y
        set extension $half
      }
      if {$last != ""} {
        lassign $last last_x last_y last_extension
        if {$last_extension == ""} {
          set last_extension $half
        }
        if {$last_x != $x && $last_y != $y} {
          error "trunk spacing: [$net getName] has a diagonal segment at ($x, $y)"
        } elseif {$last_x == $x} {
          set low [expr {min($y - $extension, $last_y - $last_extension)}]
          set high [expr {max($y + $extension, $last_y + $last_extension)}]
          lappend rectangles [list [$layer getName] [expr {$x - $half}] $low [expr {$x + $half}] $high]
        } else {
          set low [expr {min($x - $extension, $last_x - $last_extension)}]
          set high [expr {max($x + $extension, $last_x + $last_extension)}]
          lappend rectangles [list [$layer getName] $low [expr {$y - $half}] $high [expr {$y + $half}]]
        }
      }
      set last [list $x $y $extension]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$last == ""} {
        error "trunk spacing: [$net getName] has a via without a point"
      }
      lassign $last x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer != "NULL" && [$layer getType] == "ROUTING"} {
          lappend rectangles [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      set last [list $x $y ""]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {$last == ""} {
        error "trunk spacing: [$net getName] has a patch without a point"
      }
      lassign $last x y
      lassign [lindex $patches $patch] x_low y_low x_high y_high
      incr patch
      lappend rectangles [list [[$decoder getLayer] getName] [expr {$x + $x_low}] [expr {$y + $y_low}] \
        [expr {$x + $x_high}] [expr {$y + $y_high}]]
    }
  }
  if {$patch != [llength $patches]} {
    error "trunk spacing: [$net getName] has [llength $patches] patches in its data but $patch in its paths"
  }
  return $rectangles
}

# List a wire's path
# The path leaves out the marks of its segments' spacing rule, which the router writes on a trunk net's
# segments only away from its pins.
proc wire_path {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return {}
  }
  set path {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend path [$decoder getPoint] [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend path [[$decoder getTechVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend path [[$decoder getVia] getName]
    } elseif {$opcode != $odb::dbWireDecoder_RULE} {
      lappend path $opcode
    }
  }
  return $path
}

# Rewrite a net's wire with every path of one wire type
# The wire keeps its points, vias, patches and rule marks. The router neither rips up nor rewrites a wire whose
# paths are FIXED.
proc set_wire_type {net type} {
  set wire [$net getWire]
  set patches [wire_patches $wire]

  # Read the wire in order
  set steps {}
  set patch 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      lappend steps [list path {} [$decoder getLayer]]
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      lappend steps [list junction {} [$decoder getJunctionValue]]
    } elseif {$opcode == $odb::dbWireDecoder_SHORT} {
      lappend steps [list short {} [$decoder getJunctionValue] [$decoder getLayer]]
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set last [lindex $steps end]
      if {[lindex $last 0] ni {path junction short} || [lindex $last 1] != ""} {
        error "wire type: [$net getName] has a rule mark that starts no path"
      }
      lset steps end 1 [$decoder getRule]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend steps [list rect {*}[lindex $patches $patch]]
      incr patch
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      lappend steps [list iterm [$decoder getITerm]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      lappend steps [list bterm [$decoder getBTerm]]
    } else {
      error "wire type: [$net getName] has opcode $opcode, which cannot be rewritten"
    }
  }

  # Write it again, mapping each junction to its new place
  # A rule mark is passed as the last argument of the path that it starts.
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set kind [lindex $step 0]
    switch -- $kind {
      path {
        $encoder newPath [lindex $step 2] $type {*}[lindex $step 1]
      }
      junction {
        $encoder newPath $junction([lindex $step 2]) $type {*}[lindex $step 1]
      }
      short {
        $encoder newPathShort $junction([lindex $step 2]) [lindex $step 3] $type {*}[lindex $step 1]
      }
      point {
        set junction([lindex $step 1]) [$encoder addPoint {*}[lrange $step 2 end]]
      }
      via {
        set junction([lindex $step 1]) [$encoder addVia [lindex $step 2]]
      }
      tech_via {
        set junction([lindex $step 1]) [$encoder addTechVia [lindex $step 2]]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 end]
      }
      iterm {
        $encoder addITerm [lindex $step 1]
      }
      bterm {
        $encoder addBTerm [lindex $step 1]
      }
    }
  }
  $encoder end
}

# Route in detail with the trunk's wires kept at the trunk's spacing
# Read back from the database, the trunk's wires break their own double-spacing rule at clock buffer pins, where
# the router narrowed the rule when it made them (run AN: 437 Metal Spacing markers on trunk nets beside the rails
# with nothing changed), and from its fourth pass the router rips such nets up. Every kept trunk wire is therefore
# made FIXED for the route, which the router neither checks against other fixed shapes nor rips up nor rewrites.
# The router does not hold a fixed wire's rule either, so each kept trunk rectangle on M2 to M6 is framed by
# obstructions as wide as the default spacing, which is the rule's spacing less the default one. A new wire at the
# default spacing from the frame keeps the rule's spacing from the trunk. Each side of a frame is a strip of its
# own no wider than the layer's minimum width, because the router would hold a wider obstruction to the wide-metal
# spacing of M4 to M6 (0.072 um). M1 is left open for the pins. A kept wire of another net within the rule's
# spacing of a frame, as at the trunk pins, is made FIXED too, so that the router leaves it in place. Every wire
# gets its type back and the obstructions go, after a stopped route too.
proc detailed_route_keeping_trunk {report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule clock_trunk]

  # Find the kept trunk wires and the rule's extra spacing on each layer
  set trunk {}
  foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule != "NULL" && [$net_rule getName] == "clock_trunk" && [$net getWire] != "NULL"} {
      lappend trunk $net
    }
  }
  foreach name {M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    set extra [expr {$layer_rule == "NULL" ? 0 : [$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra <= 0 || $extra > [$layer getWidth]} {
      error "route keeping trunk: the clock_trunk rule on $name adds $extra to the spacing, which a frame cannot hold"
    }
    set frame($name) $extra
    set reach($name) [$layer_rule getSpacing]
  }

  # Frame the trunk rectangles, indexing the strips in bins of 2 um
  set bin 2000
  set obstructions {}
  foreach net $trunk {
    foreach rectangle [wire_rectangles $net] {
      lassign $rectangle name x_low y_low x_high y_high
      if {![info exists frame($name)]} {
        continue
      }
      set width $frame($name)
      set strips [list \
        [list [expr {$x_low - $width}] [expr {$y_low - $width}] $x_low [expr {$y_high + $width}]] \
        [list $x_high [expr {$y_low - $width}] [expr {$x_high + $width}] [expr {$y_high + $width}]] \
        [list $x_low [expr {$y_low - $width}] $x_high $y_low] \
        [list $x_low $y_high $x_high [expr {$y_high + $width}]]]
      foreach strip $strips {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] {*}$strip]
        lassign $strip left bottom right top
        for {set i [expr {$left / $bin}]} {$i <= $right / $bin} {incr i} {
          for {set j [expr {$bottom / $bin}]} {$j <= $top / $bin} {incr j} {
            lappend bins($name,$i,$j) $strip
          }
        }
      }
    }
  }

  # Hold the kept wires beside the frames
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] == "NULL" || [lsearch -exact $trunk $net] >= 0} {
      continue
    }
    set near 0
    foreach rectangle [wire_rectangles $net] {
      lassign $rectangle name x_low y_low x_high y_high
      if {![info exists reach($name)]} {
        continue
      }
      set space $reach($name)
      for {set i [expr {($x_low - $space) / $bin}]} {!$near && $i <= ($x_high + $space) / $bin} {incr i} {
        for {set j [expr {($y_low - $space) / $bin}]} {!$near && $j <= ($y_high + $space) / $bin} {incr j} {
          if {![info exists bins($name,$i,$j)]} {
            continue
          }
          foreach strip $bins($name,$i,$j) {
            lassign $strip left bottom right top
            set dx [expr {max(0, $left - $x_high, $x_low - $right)}]
            set dy [expr {max(0, $bottom - $y_high, $y_low - $top)}]
            if {hypot($dx, $dy) <= $space} {
              set near 1
              break
            }
          }
        }
      }
      if {$near} {
        lappend held $net
        break
      }
    }
  }
  puts "Route keeping trunk: [llength $trunk] trunk nets and [llength $held] nets beside them held fixed,\
    [llength $obstructions] obstructions"

  # Route, then give the wires back and remove the obstructions
  foreach net [concat $trunk $held] {
    set_wire_type $net FIXED
  }
  set failed [catch {detailed_route -output_drc $report -verbose 1} result]
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net [concat $trunk $held] {
    if {[$net getWire] != "NULL"} {
      set_wire_type $net ROUTED
    }
  }
  if {$failed} {
    error $result
  }
}

# Check the routed nets against the trunk's spacing
# Every wire of a routed net must keep the clock_trunk rule's spacing on its layer from every wire of another
# trunk net. The router itself narrows the rule to the default width and spacing where a trunk net reaches one of
# its own cell pins, on M1 and M2 within three M1 pitches of the pin's access, so that the wire can enter the pin
# between its neighbours. Every gap of run AZ's route lies there (128 on M2, in 43 signal nets). A gap inside such
# a box is counted and listed apart, and any other gap, or a short anywhere, stops the stage.
proc check_trunk_spacing {nets} {
  set start [clock milliseconds]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule == "NULL"} {
    error "trunk spacing: the block has no clock_trunk rule"
  }

  # Index the trunk's rectangles in bins of 2 um, and box each trunk pin's access
  set bin 2000
  set trunk_rectangles {}
  set trunk_count 0
  set pin_reach [expr {3 * [[$tech findLayer M1] getPitch]}]
  foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule == "NULL" || [$net_rule getName] != "clock_trunk" || [$net getWire] == "NULL"} {
      continue
    }
    incr trunk_count
    set pin_boxes($net) {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pin_boxes($net) [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
        [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
    }
    foreach rectangle [wire_rectangles $net] {
      set index [llength $trunk_rectangles]
      lappend trunk_rectangles [linsert $rectangle 0 $net]
      lassign $rectangle layer x_low y_low x_high y_high
      for {set i [expr {$x_low / $bin}]} {$i <= $x_high / $bin} {incr i} {
        for {set j [expr {$y_low / $bin}]} {$j <= $y_high / $bin} {incr j} {
          lappend bins($layer,$i,$j) $index
        }
      }
      set used($layer) 1
    }
  }
  if {$trunk_count == 0} {
    error "trunk spacing: no routed net has the clock_trunk rule"
  }

  # Take each layer's spacing from the rule
  set spacing_text {}
  foreach name [lsort [array names used]] {
    set layer_rule [$rule getLayerRule [$tech findLayer $name]]
    if {$layer_rule == "NULL" || [$layer_rule getSpacing] <= 0} {
      error "trunk spacing: the clock_trunk rule gives no spacing on $name"
    }
    set spacing($name) [$layer_rule getSpacing]
    lappend spacing_text [format "%s %.3f" $name [expr {double($spacing($name)) / $units}]]
  }
  puts "Trunk spacing from the clock_trunk layer rules (um): [join $spacing_text {, }]"

  # Measure every routed rectangle against the trunk rectangles near it
  # A gap of zero between two nets is a short. Corners are measured on the diagonal.
  set faults 0
  set shorts 0
  set unrouted 0
  set at_pins 0
  set pin_nets {}
  foreach net $nets {
    set rectangles [wire_rectangles $net]
    if {[llength $rectangles] == 0} {
      puts "Trunk spacing fault: [$net getName] has no wire to check"
      incr unrouted
      continue
    }
    set reported {}
    foreach rectangle $rectangles {
      lassign $rectangle layer x_low y_low x_high y_high
      if {![info exists spacing($layer)]} {
        continue
      }
      set reach $spacing($layer)
      set candidates {}
      for {set i [expr {($x_low - $reach) / $bin}]} {$i <= ($x_high + $reach) / $bin} {incr i} {
        for {set j [expr {($y_low - $reach) / $bin}]} {$j <= ($y_high + $reach) / $bin} {incr j} {
          if {[info exists bins($layer,$i,$j)]} {
            lappend candidates {*}$bins($layer,$i,$j)
          }
        }
      }
      foreach index [lsort -integer -unique $candidates] {
        lassign [lindex $trunk_rectangles $index] trunk_net - trunk_x_low trunk_y_low trunk_x_high trunk_y_high
        if {$trunk_net == $net} {
          continue
        }
        set dx [expr {max(0, $trunk_x_low - $x_high, $x_low - $trunk_x_high)}]
        set dy [expr {max(0, $trunk_y_low - $y_high, $y_low - $trunk_y_high)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance >= $reach} {
          continue
        }
        set x [expr {(max($x_low, $trunk_x_low) + min($x_high, $trunk_x_high)) / 2.0}]
        set y [expr {(max($y_low, $trunk_y_low) + min($y_high, $trunk_y_high)) / 2.0}]
        set at_pin 0
        if {$distance > 0 && ($layer == "M1" || $layer == "M2")} {
          foreach box $pin_boxes($trunk_net) {
            lassign $box left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
              set at_pin 1
              break
            }
          }
        }
        set line [format "%s beside trunk net %s on %s, %.4f um apart (%.3f um needed) at (%.3f, %.3f)" \
          [$net getName] [$trunk_net getName] $layer [expr {$distance / $units}] \
          [expr {double($reach) / $units}] [expr {$x / $units}] [expr {$y / $units}]]
        if {$distance == 0} {
          set line [format "%s shorts trunk net %s on %s at (%.3f, %.3f)" [$net getName] [$trunk_net getName] \
            $layer [expr {$x / $units}] [expr {$y / $units}]]
        }
        if {[dict exists $reported $line]} {
          continue
        }
        dict set reported $line 1
        if {$at_pin} {
          puts "Trunk spacing at a trunk pin: $line"
          incr at_pins
          dict set pin_nets [$net getName] 1
          continue
        }
        puts "Trunk spacing fault: $line"
        incr faults
        if {$distance == 0} {
          incr shorts
        }
      }
    }
  }

  # Report the counts and stop on a fault
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "Trunk spacing faults %d (shorts %d, nets without wire %d), gaps at trunk pins %d in %d nets, in %d\
    routed nets beside %d trunk nets of %d rectangles, checked in %.2f s" $faults $shorts $unrouted $at_pins \
    [dict size $pin_nets] [llength $nets] $trunk_count [llength $trunk_rectangles] $seconds]
  if {$faults + $unrouted > 0} {
    error "trunk spacing: routed wires break the clock_trunk spacing, as listed above"
  }
  return $at_pins
}
