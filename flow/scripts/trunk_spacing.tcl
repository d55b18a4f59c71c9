# Clock trunk spacing check

# List the rectangles of a net's wire by routing layer
# Segments take their layer's width, or their rule's, and reach half a width past each point unless the point
# gives its own extension. Vias give their metal enclosures at the point that they stand on. The decoder's getRect
# takes references that Tcl cannot pass, so each patch's offsets are read from the wire's own data instead.
proc wire_rectangles {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return {}
  }

  # Collect the patch offsets in wire order (opcode 14 and three operands)
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }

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

# Check the routed nets against the trunk's spacing
# Every wire of a routed net must keep the clock_trunk rule's spacing on its layer from every wire of another
# trunk net. The detailed route lifts the rule from the kept trunk wires, so it does not hold this itself.
proc check_trunk_spacing {nets} {
  set start [clock milliseconds]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule == "NULL"} {
    error "trunk spacing: the block has no clock_trunk rule"
  }

  # Index the trunk's rectangles in bins of 2 um
  set bin 2000
  set trunk_rectangles {}
  set trunk_count 0
  foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule == "NULL" || [$net_rule getName] != "clock_trunk" || [$net getWire] == "NULL"} {
      continue
    }
    incr trunk_count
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
    set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $name]]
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
        set x [expr {(max($x_low, $trunk_x_low) + min($x_high, $trunk_x_high)) / 2.0 / $units}]
        set y [expr {(max($y_low, $trunk_y_low) + min($y_high, $trunk_y_high)) / 2.0 / $units}]
        set line [format "%s beside trunk net %s on %s, %.4f um apart (%.3f um needed) at (%.3f, %.3f)" \
          [$net getName] [$trunk_net getName] $layer [expr {$distance / $units}] \
          [expr {double($reach) / $units}] $x $y]
        if {$distance == 0} {
          set line "[$net getName] shorts trunk net [$trunk_net getName] on $layer at [format {(%.3f, %.3f)} $x $y]"
        }
        if {[dict exists $reported $line]} {
          continue
        }
        dict set reported $line 1
        puts "Trunk spacing fault: $line"
        incr faults
        if {$distance == 0} {
          incr shorts
        }
      }
    }
  }

  # Report the count and stop on a fault
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "Trunk spacing faults %d (shorts %d, nets without wire %d) in %d routed nets beside %d trunk nets\
    of %d rectangles, checked in %.2f s" $faults $shorts $unrouted [llength $nets] $trunk_count \
    [llength $trunk_rectangles] $seconds]
  if {$faults + $unrouted > 0} {
    error "trunk spacing: routed wires break the clock_trunk spacing, as listed above"
  }
}
