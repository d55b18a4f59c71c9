# Scan chain order on the clock tree
source flow/scripts/settings.tcl
set_thread_count $thread_count
read_db $build_dir/6_2_cts_aim.odb
set process FF
source flow/scripts/corner_libraries.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Time hold at FF alone, on the tree stage's estimate
source flow/scripts/tree_constraints.tcl

# Set the goal of each link
# A link must keep 5 ps of hold at FF on the extracted wires, so the order aims at the route stage's repair
# margin, which adds the measured shift from the global routes to that goal. A link under it costs about one hold
# buffer for each buffer_step picoseconds, and a hold buffer weighs as much as buffer_weight micrometres of scan
# wire. Most scan outputs also drive logic, and a long link slows it, so each micrometre past long_link weighs
# five. A flop with less than critical_slack of setup at SS on its output takes no link past critical_link without
# ten times that weight: in runs BA and BC a 22 um link from a bank engine's write register into the clock
# crossing took its setup from +20.1 to +8.4 ps, and the tree stage's hold repair then stopped at its setup goal.
set link_goal $hold_margin
set long_link 20.0
set critical_slack 50.0
set critical_link 5.0
set channel [open $build_dir/6_2_flop_setup.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line name slack
  if {[string is double -strict $slack] && $slack < $critical_slack} {
    set critical($name) $slack
  }
}
close $channel
puts "Flops with less than $critical_slack ps of setup at SS on their output: [array size critical]"
set buffer_step 8.0
set buffer_weight 30.0

# Read the chains from scan_in to scan_out
# Each chain starts at the buffer of its scan_in port and ends at the buffer of its scan_out port, which the
# stitch stage placed beside the ports. The stitch stage's repair put buffers on a few long scan wires, so a
# link is followed through buffers, which are noted for removal once the links move.
proc scan_loads {net} {
  global scan_buffers
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin == "SI" || [string match scan_output_* [$inst getName]]} {
      lappend found $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set loads [scan_loads [[$inst findITerm Y] getNet]]
      if {[llength $loads] > 0} {
        dict set scan_buffers [$inst getName] 1
      }
      lappend found {*}$loads
    }
  }
  return $found
}
set scan_buffers [dict create]
set chains {}
for {set k 0} {$k < 8} {incr k} {
  set input_buffer [$block findInst "scan_input_$k"]
  set output_buffer [$block findInst "scan_output_$k"]
  if {$input_buffer == "NULL" || $output_buffer == "NULL"} {
    error "scan order: chain $k has no port buffers"
  }
  set net [[$input_buffer findITerm Y] getNet]
  set flops {}
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      error "scan order: [$net getName] leads to [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    if {$inst == $output_buffer} {
      break
    }
    if {[string match scan_output_* [$inst getName]]} {
      error "scan order: chain $k ends at [$inst getName]"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains [list $k $input_buffer $output_buffer $flops]
  puts "Chain $k: [llength $flops] flops read"
}
puts "Buffers on the scan links: [dict size $scan_buffers]"

# Note each clock net's path to its root and the derate gap at its driver
# The timer removes the difference between late and early arrival on the common part of two clock paths, so
# a link keeps that gap at the last net that its two clocks share.
proc clock_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_path {net} {
  global path_of
  set name [$net getName]
  if {[info exists path_of($name)]} {
    return $path_of($name)
  }
  set path [list $name]
  set driver [clock_driver_pin $net]
  if {$driver != "" && [llength [$net getBTerms]] == 0} {
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input != "NULL" && [$input getNet] != "NULL"} {
      set path [concat $path [clock_path [$input getNet]]]
    }
  }
  set path_of($name) $path
  return $path
}
proc net_gap {name} {
  global gap_of block
  if {![info exists gap_of($name)]} {
    set driver [clock_driver_pin [$block findNet $name]]
    set gap_of($name) 0.0
    if {$driver != ""} {
      set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set gap_of($name) [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
    }
  }
  return $gap_of($name)
}
proc common_gap {net_a net_b} {
  set path_a $::path_of($net_a)
  foreach name $::path_of($net_b) {
    if {[lsearch -exact $path_a $name] >= 0} {
      return [net_gap $name]
    }
  }
  return 0.0
}

# Time every flop of the chains
# The data part of a link is the launching flop's clock-to-output and wire, less the scan input's hold time,
# read from its present link, so that a new link's slack is estimated from the two clocks alone.
foreach chain $chains {
  set flops [lindex $chain 3]
  foreach inst $flops {
    set name [$inst getName]
    set clock_pin [sta::find_pin "$name/CLK"]
    set clock_net($name) [[[$inst findITerm CLK] getNet] getName]
    clock_path [[$inst findITerm CLK] getNet]
    set early($name) [get_property $clock_pin arrival_min_rise]
    set late($name) [get_property $clock_pin arrival_max_rise]
    lassign [$inst getLocation] x y
    set place($name) [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  for {set index 0} {$index + 1 < [llength $flops]} {incr index} {
    set launch [[lindex $flops $index] getName]
    set capture [[lindex $flops [expr {$index + 1}]] getName]
    set slack [get_property [sta::find_pin "$capture/SI"] slack_min]
    set data($launch) [expr {$slack - $early($launch) + $late($capture) \
      - [common_gap $clock_net($launch) $clock_net($capture)]}]
  }
  # The last flop feeds scan_out, so its data part is the chain's median
  set values [lsort -real [lmap inst [lrange $flops 0 end-1] {set data([$inst getName])}]]
  set data([[lindex $flops end] getName]) [lindex $values [expr {[llength $values] / 2}]]
}

# Estimate a link's hold slack and cost
proc link_slack {launch capture} {
  global data early late clock_net
  return [expr {$data($launch) + $early($launch) - $late($capture) \
    + [common_gap $clock_net($launch) $clock_net($capture)]}]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc link_buffers {launch capture} {
  set slack [link_slack $launch $capture]
  if {$slack >= $::link_goal} {
    return 0
  }
  return [expr {int(ceil(($::link_goal - $slack) / $::buffer_step))}]
}
proc wire_cost {launch length} {
  set cost [expr {$length + 4.0 * max(0.0, $length - $::long_link)}]
  if {[info exists ::critical($launch)]} {
    set cost [expr {$cost + 10.0 * max(0.0, $length - $::critical_link)}]
  }
  return $cost
}
# A link from a splat generator into the held splat weighs ten times, so that no hold buffer lands between them.
proc link_cost {launch capture} {
  global cost_of place
  set key "$launch $capture"
  if {![info exists cost_of($key)]} {
    set weight $::buffer_weight
    if {[splat_to_held $launch $capture]} {
      set weight [expr {10 * $weight}]
    }
    set cost_of($key) [expr {[wire_cost $launch [distance $place($launch) $place($capture)]] + $weight * [link_buffers $launch $capture]}]
  }
  return $cost_of($key)
}
proc splat_to_held {launch capture} {
  return [expr {[string match u_splat_view* $launch] && [string match *u_bank/held_* $capture]}]
}

# Cut a chain into groups of one clock net each
# A synchronizer's first stage and its own second stage stay together as one unit, so that the first stage
# feeds only its own synchronizer and no chain ends on it. Each group keeps its flops in their serpentine order.
proc chain_groups {flops} {
  set units {}
  set pending ""
  foreach inst $flops {
    set name [$inst getName]
    if {$pending != ""} {
      lappend units [list $pending $name]
      set pending ""
    } elseif {[regexp {_sync/first_stage} $name]} {
      set pending $name
    } else {
      lappend units [list $name]
    }
  }
  if {$pending != ""} {
    error "scan order: $pending ends its chain"
  }
  set groups [dict create]
  set position 0
  foreach unit $units {
    dict lappend groups $::clock_net([lindex $unit 0]) $unit
    dict lappend positions $::clock_net([lindex $unit 0]) $position
    incr position
  }
  set keyed {}
  dict for {net members} $groups {
    set places [dict get $positions $net]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}] $members]
  }
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

# Give a group's flops in one of its two directions
proc group_flops {group direction} {
  set units [expr {$direction == 0 ? $group : [lreverse $group]}]
  return [concat {*}$units]
}

# Cost an order of groups, with the port buffers at both ends
proc step_cost {from to} {
  if {$from == "start"} {
    return [distance $::start_place $::place([lindex $to 0])]
  }
  if {$to == "end"} {
    return [distance $::place([lindex $from end]) $::end_place]
  }
  return [link_cost [lindex $from end] [lindex $to 0]]
}

# Move groups while the chain's cost falls
# Each pass takes every group out in turn and puts it back, in either direction, where it costs least. A
# hold buffer weighs as much as buffer_weight micrometres of wire.
proc improve_order {groups} {
  set order [lmap group $groups {group_flops $group 0}]
  set variants [dict create]
  foreach group $groups {
    dict set variants [lindex [group_flops $group 0] 0] [list [group_flops $group 0] [group_flops $group 1]]
  }
  for {set pass 1} {$pass <= 40} {incr pass} {
    set moves 0
    for {set index 0} {$index < [llength $order]} {incr index} {
      set item [lindex $order $index]
      set before [expr {$index == 0 ? "start" : [lindex $order [expr {$index - 1}]]}]
      set after [expr {$index == [llength $order] - 1 ? "end" : [lindex $order [expr {$index + 1}]]}]
      set saving [expr {[step_cost $before $item] + [step_cost $item $after] - [step_cost $before $after]}]
      set rest [lreplace $order $index $index]
      set best_gain 1e-6
      set best ""
      set pair ""
      foreach variant_list [dict values $variants] {
        if {[lsearch -exact $variant_list $item] >= 0} {
          set pair $variant_list
          break
        }
      }
      for {set slot 0} {$slot <= [llength $rest]} {incr slot} {
        set left [expr {$slot == 0 ? "start" : [lindex $rest [expr {$slot - 1}]]}]
        set right [expr {$slot == [llength $rest] ? "end" : [lindex $rest $slot]}]
        set open [step_cost $left $right]
        foreach variant $pair {
          set gain [expr {$saving - ([step_cost $left $variant] + [step_cost $variant $right] - $open)}]
          if {$gain > $best_gain} {
            set best_gain $gain
            set best [list $slot $variant]
          }
        }
      }
      if {$best != ""} {
        lassign $best slot variant
        set order [linsert $rest $slot $variant]
        incr moves
      }
    }
    if {$moves == 0} {
      break
    }
  }
  return $order
}

# Count a chain's wire and estimated hold buffers
proc order_figures {flops} {
  set wire [distance $::start_place $::place([lindex $flops 0])]
  set wire [expr {$wire + [distance $::place([lindex $flops end]) $::end_place]}]
  set buffers 0
  set exits 0
  for {set index 0} {$index + 1 < [llength $flops]} {incr index} {
    set launch [lindex $flops $index]
    set capture [lindex $flops [expr {$index + 1}]]
    set wire [expr {$wire + [distance $::place($launch) $::place($capture)]}]
    incr buffers [link_buffers $launch $capture]
    if {$::clock_net($launch) != $::clock_net($capture)} {
      incr exits
    }
  }
  return [list $wire $buffers $exits]
}

# Order every chain and stitch it again
# The chains keep their flops, their ports and their scan-enable pins, so only the scan inputs move.
set report [open $build_dir/scan_chains.txt w]
foreach chain $chains {
  lassign $chain k input_buffer output_buffer flops
  set names [lmap inst $flops {$inst getName}]
  set box [$input_buffer getBBox]
  set start_place [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
  set box [$output_buffer getBBox]
  set end_place [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
  lassign [order_figures $names] old_wire old_buffers old_exits
  set groups [chain_groups $flops]
  set ordered [concat {*}[improve_order $groups]]
  if {[lsort $ordered] != [lsort $names]} {
    error "scan order: chain $k lost or gained flops"
  }
  lassign [order_figures $ordered] new_wire new_buffers new_exits
  lappend new_orders $ordered
  puts [format "Chain %d: %d flops in %d groups, wire %.0f to %.0f um, exits %d to %d, estimated hold buffers %d to %d" \
    $k [llength $ordered] [llength $groups] $old_wire $new_wire $old_exits $new_exits $old_buffers $new_buffers]

  # Connect each scan input to the flop before it
  set net [[$input_buffer findITerm Y] getNet]
  foreach name $ordered {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set output_pin [$output_buffer findITerm A]
  $output_pin disconnect
  $output_pin connect $net

  # Record the chain in shift order
  set clock [expr {$k == 7 ? "apb_pclk" : "core_clk"}]
  puts $report "chain $k clock $clock length [llength $ordered] inversions [expr {[llength $ordered] % 2}]"
  foreach name $ordered {
    puts $report [string map {\\ {}} $name]
  }
}
close $report

# Remove the scan link buffers that drive nothing now
set removed 0
set removing 1
while {$removing} {
  set removing 0
  foreach name [dict keys $scan_buffers] {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads + [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set removing 1
    }
  }
}
puts "Scan link buffers removed: $removed of [dict size $scan_buffers]"

# Time the new links
estimate_parasitics -placement
set counts [dict create]
set splat_links 0
foreach ordered $new_orders {
  set previous ""
  foreach name $ordered {
    set slack [get_property [sta::find_pin "$name/SI"] slack_min]
    set kind [expr {$slack >= $link_goal ? "at goal" : ($slack >= 0 ? "under goal" : "failing")}]
    dict incr counts $kind
    if {$previous != "" && $slack < $link_goal && [splat_to_held $previous $name]} {
      incr splat_links
    }
    set previous $name
  }
}
puts "Scan links from a splat generator into the held splat under the goal: $splat_links"
puts "Scan links at FF on the placement estimate against $link_goal ps: [join [lmap {kind count} $counts {format {%s %d} $kind $count}] {, }]"
report_worst_slack -min

write_db $build_dir/6_3_scan_order.odb
