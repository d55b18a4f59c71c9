# Setup slack profile by unit and cause

# Read the block at the slow corner
set build_dir build/flow
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/scripts/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(PROFILE_DB)

# Time it with the functional constraints
# A block with a clock tree propagates it, and a routed block reads its extracted wires. Otherwise the wires
# are estimated from the placement, and a placed block without a tree keeps its clocks ideal.
set routed [expr {[info exists ::env(PROFILE_SPEF)] && $::env(PROFILE_SPEF) != ""}]
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {!$routed} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
source flow/scripts/constraints.tcl
if {$routed} {
  read_spef $::env(PROFILE_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
puts "slack_profile: clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], wires [expr {$routed ? "extracted" : "estimated"}]"
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Set the cause thresholds
# A net that fans out to 16 pins or more is a select. Eight arithmetic stages or more make an arithmetic
# path. A path that runs 60 um or more between its registers, or spends a third of its delay on wires, is a
# distance path. A capture clock 20 ps or more before the launch clock is a skew path. What remains, with a
# stage of 120 ps slew or more, is a cell size path.
set select_fanout 16
set arithmetic_stages 8
set distance_um 60.0
set wire_share 0.33
set skew_ps 20.0
set slow_slew_ps 120.0
set profile_limit 5000

# Count the endpoints below the margin, zero unless PROFILE_MARGIN gives one in ps
set margin [expr {[info exists ::env(PROFILE_MARGIN)] ? $::env(PROFILE_MARGIN) : 0.0}]

# Give each endpoint its unit
proc unit_of {name} {
  set top [lindex [split $name /] 0]
  foreach {pattern unit} {
    view*_bank* "bank engine" u_splat_view* "splat generator" u_input* "input stage" u_readout* "readout"
    normalize_lane* "normalizer" u_blend* "blend and output" u_cdc* "clock crossing" u_regs* "registers"
  } {
    if {[string match $pattern $top]} {
      return $unit
    }
  }
  return "top level"
}

# Find the location of a path point in um
proc point_xy {point} {
  lassign $point name arrival pin
  if {[string first / $name] < 0} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  } else {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  }
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find the clock arrival at the register of a pin
proc clock_arrival {point} {
  lassign $point name arrival pin
  if {[string first / $name] < 0} {
    return ""
  }
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  if {$clock_pin == ""} {
    return ""
  }
  return [get_property [lindex $clock_pin 0] arrival_max_rise]
}

# Collect the failing core clock endpoints
set ends [find_timing_paths -path_delay max -group_path_count $profile_limit -endpoint_path_count 1 \
  -slack_max $margin -to [get_clocks core_clk]]
puts [format "slack_profile: %d core_clk endpoints below %.1f ps at a period of %.0f ps" [llength $ends] $margin \
  [get_property [get_clocks core_clk] period]]
if {[llength $ends] >= $profile_limit} {
  error "slack_profile: $profile_limit endpoints or more fail; the profile would be cut short"
}

# Copy the paths out before querying pins
# A pin query can start a new search, which frees the path ends that it found.
set paths {}
foreach end $ends {
  set points {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    lappend points [list [get_full_name $pin] [get_property $point arrival] $pin]
  }
  lappend paths [list [get_property $end slack] $points]
}

# Classify each path by its first matching cause
set rows {}
foreach path $paths {
  lassign $path slack points
  set max_fanout 0
  set arithmetic 0
  set wire_delay 0.0
  set worst_slew 0.0
  set previous_arrival ""
  set previous_is_output 0
  foreach point $points {
    lassign $point name arrival pin
    if {[string first / $name] < 0} {
      set previous_arrival $arrival
      continue
    }
    if {[get_property $pin direction] == "output"} {
      set net [get_nets -of_objects $pin]
      if {$net != ""} {
        set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
        set max_fanout [expr {max($max_fanout, $fanout)}]
      }
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(MAJ|FA|HA|XOR|XNOR)} $cell]} {
        incr arithmetic
      }
      set previous_is_output 1
    } else {
      if {$previous_is_output && $previous_arrival != ""} {
        set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
      }
      set previous_is_output 0
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set previous_arrival $arrival
  }
  set path_delay [expr {[lindex $points end 1] - [lindex $points 0 1]}]
  set launch_clock [clock_arrival [lindex $points 0]]
  set capture_clock [clock_arrival [lindex $points end]]
  set skew 0.0
  if {$launch_clock != "" && $capture_clock != ""} {
    set skew [expr {$launch_clock - $capture_clock}]
  }
  set start_xy [point_xy [lindex $points 0]]
  set end_xy [point_xy [lindex $points end]]
  set distance [expr {abs([lindex $start_xy 0] - [lindex $end_xy 0]) + abs([lindex $start_xy 1] - [lindex $end_xy 1])}]
  if {$max_fanout >= $select_fanout} {
    set cause "select fanout"
  } elseif {$arithmetic >= $arithmetic_stages} {
    set cause "arithmetic structure"
  } elseif {$distance >= $distance_um || ($path_delay > 0 && $wire_delay / $path_delay >= $wire_share)} {
    set cause "distance"
  } elseif {$skew >= $skew_ps} {
    set cause "clock skew"
  } elseif {$worst_slew >= $slow_slew_ps} {
    set cause "cell size"
  } else {
    set cause "logic depth"
  }
  lappend rows [list [unit_of [lindex $points end 0]] $cause $slack [lindex $points 0 0] \
    [lindex $points end 0] $max_fanout $arithmetic [format %.1f $distance] [format %.1f $skew] [format %.1f $worst_slew]]
}

# Report each unit and cause with its count and worst slack
set classes [dict create]
foreach row $rows {
  set key [lrange $row 0 1]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 1e9 ""]
  }
  lassign [dict get $classes $key] count worst example
  incr count
  if {[lindex $row 2] < $worst} {
    set worst [lindex $row 2]
    set example [lrange $row 3 end]
  }
  dict set classes $key [list $count $worst $example]
}
puts [format "%-18s %-21s %6s %9s  %s" unit cause count worst "worst path (fanout, arithmetic stages, um, skew ps, slew ps)"]
foreach key [lsort [dict keys $classes]] {
  lassign [dict get $classes $key] count worst example
  puts [format "%-18s %-21s %6d %9.1f  %s" [lindex $key 0] [lindex $key 1] $count $worst $example]
}
puts "slack_profile: done"
