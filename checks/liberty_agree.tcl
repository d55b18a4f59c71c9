# Liberty views against the routed block
source [file join [file dirname [info script]] common.tcl]

set db [check_setting CHECK_DB build/flow/6_final.odb]
set spef [check_setting CHECK_SPEF build/signoff/viu/parasitics/CORNER.spef]
set lib_pattern [check_setting CHECK_LIB build/flow/viu_MODE_CORNER.lib]
set sdc [check_setting CHECK_SDC constraints/viu_views.sdc]
set absolute_tolerance 10.0
set relative_tolerance 0.03

# Run each corner and mode in a session of its own
# The modes differ in their arcs, because test_mode takes the resets past their synchronizers and scan_en
# turns the data inputs of the scan flops off.
if {![info exists ::env(CHECK_CORNER)]} {
  puts "liberty_agree: database $db, parasitics $spef, views $lib_pattern, constraints $sdc"
  set sessions {}
  foreach corner [check_setting CHECK_CORNERS "SS TT FF"] {
    foreach mode [check_setting CHECK_MODES "func shift"] {
      lappend sessions "$corner $mode" [list CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_DB=$db CHECK_SPEF=$spef \
        CHECK_LIB=$lib_pattern CHECK_SDC=$sdc]
    }
  }
  run_sessions [info script] $sessions
  finish_checks
}

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set lib [string map [list CORNER $corner MODE $mode] $lib_pattern]
require_file $lib "view"
require_file $db "database"
require_file $sdc "constraints"

# Read the view's pins and arcs
# Each arc keeps its pin, related pin, type and the tables of its timing group, with the template axes
# for tables that give no index of their own.
puts "liberty_agree: $corner corner, $mode mode, view $lib"
set channel [open $lib]
set lines [split [read $channel] "\n"]
close $channel
set templates [dict create]
set directions [dict create]
set pin_caps [dict create]
set arcs {}
set stack {}
set line_number 0
foreach line $lines {
  incr line_number
  set text [string trim $line]
  if {[regexp {^time_unit\s*:\s*"?([^";]+)"?\s*;} $text -> time_unit] && $time_unit != "1ps"} {
    check_item "view units" 0 "$lib gives times in $time_unit, and this check reads ps"
    finish_checks
  }
  if {[regexp {^capacitive_load_unit\s*\(([^)]*)\)\s*;} $text -> load_unit] && [string map {" " ""} $load_unit] != "1,fF"} {
    check_item "view units" 0 "$lib gives loads in ($load_unit), and this check reads fF"
    finish_checks
  }
  if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> group name]} {
    lappend stack [list $group $name]
    switch $group {
      pin {
        set pin $name
      }
      timing {
        set arc [dict create pin $pin related "" type "" tables {}]
      }
      lu_table_template {
        set template $name
      }
      default {
        set table $group
        set table_template $name
        set index {}
        set values {}
      }
    }
    continue
  }
  if {$text == "\}"} {
    if {[llength $stack] == 0} {
      check_item "view syntax" 0 "an unmatched brace on $lib line $line_number"
      finish_checks
    }
    lassign [lindex $stack end] group name
    set stack [lrange $stack 0 end-1]
    if {$group == "timing"} {
      lappend arcs $arc
    } elseif {[lsearch {cell_rise cell_fall rise_constraint fall_constraint} $group] >= 0} {
      if {$index == "" && $table_template != "scalar"} {
        if {![dict exists $templates $table_template]} {
          check_item "view syntax" 0 "template $table_template of $lib line $line_number is not defined"
          finish_checks
        }
        set index [dict get $templates $table_template]
      }
      if {[llength $values] == 0 || ([llength $index] > 0 && [llength $index] != [llength $values])} {
        check_item "view syntax" 0 "cannot read the table that ends on $lib line $line_number"
        finish_checks
      }
      dict set arc tables $group [list $index $values]
    }
    continue
  }
  if {[regexp {^direction\s*:\s*(\w+)\s*;} $text -> direction] && [lindex $stack end 0] == "pin"} {
    dict set directions $pin $direction
  } elseif {[regexp {^capacitance\s*:\s*([0-9.eE+-]+)\s*;} $text -> pin_cap] && [lindex $stack end 0] == "pin"} {
    dict set pin_caps $pin $pin_cap
  } elseif {[regexp {^related_pin\s*:\s*"([^"]+)"\s*;} $text -> related]} {
    dict set arc related $related
  } elseif {[regexp {^timing_type\s*:\s*"?(\w+)"?\s*;} $text -> type]} {
    dict set arc type $type
  } elseif {[regexp {^index_(\d)\s*\(\s*"([^"]*)"\s*\)\s*;} $text -> axis numbers]} {
    if {$axis != 1} {
      check_item "view syntax" 0 "a table of two or more axes on $lib line $line_number, which this check cannot evaluate"
      finish_checks
    }
    set numbers [split [string map {" " ""} $numbers] ","]
    if {[lindex $stack end 0] == "lu_table_template"} {
      dict set templates $template $numbers
    } else {
      set index $numbers
    }
  } elseif {[regexp {^values\s*\(\s*"([^"]*)"\s*\)\s*;} $text -> numbers]} {
    set values [split [string map {" " ""} $numbers] ","]
  }
}
if {[llength $stack] != 0 || [llength $arcs] == 0} {
  check_item "view syntax" 0 "$lib ends inside a group or holds no arcs"
  finish_checks
}
puts "Read [llength $arcs] timing groups on [dict size $directions] pins"

# Evaluate a table at a load, straight between its points and beyond its ends
proc table_value {table load} {
  lassign $table index values
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 1}]
  set lower 0
  while {$lower < $last - 1 && $load > [lindex $index [expr {$lower + 1}]]} {
    incr lower
  }
  set upper [expr {min($lower + 1, $last)}]
  set x1 [lindex $index $lower]
  set x2 [lindex $index $upper]
  set y1 [lindex $values $lower]
  set y2 [lindex $values $upper]
  if {$x2 == $x1} {
    return $y1
  }
  return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

# Read the routed block at the view's corner
read_db $db
read_corner_libraries $corner
read_corner_parasitics $corner $spef
set ::clock_tree_built 1
set ::views_mode $mode
read_sdc $sdc

# Take off what the view leaves out
# A view carries no derates and no uncertainty, so the derates are removed here, and margins are read
# from the path ends rather than from slack.
unset_timing_derate
# OpenSTA notes on every search that the two asynchronous clocks have no common period.
suppress_message STA 1010

# Map each clock port to its clock
set port_clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
}

# Clock the asynchronous inputs
# The resets have no input delay, so the block times only their bounds to the synchronizers, while the view
# gives setup and hold against every register they reach (all of them in shift, where test_mode takes the
# resets past their synchronizers). Each input that starts no clocked path gets an input delay of 0 on the
# clock of its arcs, so that the block times the same paths.
foreach arc $arcs {
  set pin [dict get $arc pin]
  if {[lsearch {setup_rising hold_rising} [dict get $arc type]] < 0 || ![dict exists $port_clocks [dict get $arc related]]} {
    continue
  }
  set clocked 0
  foreach path [find_timing_paths -from [get_ports $pin] -unconstrained -group_path_count 1] {
    set start_clock [get_property $path startpoint_clock]
    if {$start_clock != "NULL" && $start_clock != ""} {
      set clocked 1
    }
  }
  if {!$clocked} {
    set_input_delay 0 -clock [get_clocks [dict get $port_clocks [dict get $arc related]]] [get_ports $pin]
    puts "Input delay 0 on $pin, which starts no clocked path"
  }
}

# Time the same path on the block
proc block_delay {arc edge} {
  global port_clocks
  set pin [dict get $arc pin]
  set related [dict get $arc related]
  set type [dict get $arc type]
  switch $type {
    combinational {
      set ends [find_timing_paths -from [get_ports $related] -${edge}_to [get_ports $pin] -path_delay max -unconstrained]
      if {[llength $ends] == 0} {
        # A port that carries a generated clock ends no data path, so take the clock's arrival there.
        set vertex [lindex [[sta::get_port_pin [get_ports $pin]] vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex [expr {$edge == "rise" ? "rise" : "fall"}] max]
        if {$path == "NULL" || $path == ""} {
          return ""
        }
        set clock [get_clocks [dict get $port_clocks $related]]
        set edge_time [expr {[lindex [$clock waveform] [expr {$edge == "rise" ? 0 : 1}]] * 1e12}]
        return [expr {[$path arrival] * 1e12 - $edge_time}]
      }
      set points [get_property [lindex $ends 0] points]
      return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    }
    rising_edge {
      set clock [dict get $port_clocks $related]
      set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $pin] -path_delay max \
        -group_path_count 20 -endpoint_path_count 20]
      set delay ""
      foreach end $ends {
        if {[llength [get_ports -quiet [get_full_name [get_property $end startpoint]]]] > 0} {
          continue
        }
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        set delay [expr {$delay == "" ? $arrival : max($delay, $arrival)}]
      }
      return $delay
    }
    setup_rising -
    hold_rising {
      set clock [dict get $port_clocks $related]
      set min_max [expr {$type == "setup_rising" ? "max" : "min"}]
      set ends [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $min_max \
        -group_path_count 50 -endpoint_path_count 1]
      set margin ""
      foreach end $ends {
        set end_clock [get_property $end endpoint_clock]
        if {[$end is_output_delay] || $end_clock == "NULL" || $end_clock == "" || [get_name $end_clock] != $clock} {
          continue
        }
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency [expr {[$end target_clk_delay] * 1e12}]
        set check [expr {[$end margin] * 1e12}]
        set value [expr {$min_max == "max" ? $data - $latency + $check : $latency - $data + $check}]
        set margin [expr {$margin == "" ? $value : max($margin, $value)}]
      }
      return $margin
    }
    max_clock_tree_path -
    min_clock_tree_path {
      set clock [dict get $port_clocks $pin]
      set property [expr {$type == "max_clock_tree_path" ? "arrival_max_$edge" : "arrival_min_$edge"}]
      set edge_time [expr {[lindex [[get_clocks $clock] waveform] [expr {$edge == "rise" ? 0 : 1}]] * 1e12}]
      set latency ""
      foreach sink [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [expr {[get_property $sink $property] - $edge_time}]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          continue
        }
        set latency [expr {$latency == "" ? $arrival : ($type == "max_clock_tree_path" ? max($latency, $arrival) : min($latency, $arrival))}]
      }
      return $latency
    }
  }
  return ""
}

# Compare every arc with its path
set results [dict create]
set misses [dict create]
set structure {}
set compared 0
foreach arc $arcs {
  set pin [dict get $arc pin]
  set related [dict get $arc related]
  set type [dict get $arc type]
  if {$type == "min_clock_tree_path" || $type == "max_clock_tree_path"} {
    set related $pin
  }
  if {![dict exists $directions $related] || [dict get $directions $related] != "input"} {
    lappend structure "$pin has a $type arc from $related, which is not an input"
    continue
  }
  if {[lsearch {combinational rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path} $type] < 0} {
    lappend structure "$pin has a $type arc from $related, which this check does not compare"
    continue
  }
  if {$type != "combinational" && ![dict exists $port_clocks $related]} {
    lappend structure "$pin has a $type arc from $related, which carries no clock"
    continue
  }
  set load 0.0
  if {[dict get $directions $pin] == "output"} {
    set load [expr {[sta::port_ext_pin_cap [get_ports $pin] max] * 1e15}]
    # A timer adds the view's own pin capacitance to the load on the chip's net.
    if {[dict exists $pin_caps $pin]} {
      set load [expr {$load + [dict get $pin_caps $pin]}]
    }
  }
  dict for {table values} [dict get $arc tables] {
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    set view_value [table_value $values $load]
    set block_value [block_delay $arc $edge]
    set class $type
    if {[string match *clock_tree_path $type]} {
      set class clock_tree_path
    }
    incr compared
    if {$block_value == ""} {
      dict lappend misses $class [format "%s %s %s from %s: %.1f ps in the view, no path on the block" \
        $pin $type $edge $related $view_value]
      continue
    }
    set difference [expr {$view_value - $block_value}]
    set allowed [expr {max($absolute_tolerance, $relative_tolerance * abs($block_value))}]
    if {![dict exists $results $class] || abs($difference) > abs([lindex [dict get $results $class] 0])} {
      dict set results $class [list $difference "$pin $edge from $related"]
    }
    dict incr results ${class}_count
    if {abs($difference) > $allowed} {
      dict lappend misses $class [format "%s %s %s from %s: %.1f ps in the view, %.1f ps on the block" \
        $pin $type $edge $related $view_value $block_value]
    }
  }
}

# Judge each kind of arc
foreach class {combinational rising_edge setup_rising hold_rising clock_tree_path} {
  set count [expr {[dict exists $results ${class}_count] ? [dict get $results ${class}_count] : 0}]
  set missed [expr {[dict exists $misses $class] ? [dict get $misses $class] : {}}]
  if {$count == 0 && [llength $missed] == 0} {
    check_item "$class arcs" 0 "the view has none"
    continue
  }
  set worst [expr {$count > 0 ? [format "largest difference %.1f ps at %s" {*}[dict get $results $class]] : "none compared"}]
  check_item "$class arcs" [expr {[llength $missed] == 0}] \
    "$count tables, [llength $missed] outside 10 ps or 3%, $worst"
  foreach line [lrange $missed 0 9] {
    puts "     $line"
  }
}

# Check that the view carries the feedthroughs
# A copy below this one is clocked through apb_pclk_out, so the view needs an arc to it from apb_pclk_in,
# and one from each forward and return input to its twin.
set expected [list apb_pclk_in apb_pclk_out]
foreach pin [dict keys $directions] {
  if {[regexp {^((?:apb|frame)_\w+)_in(\[\d+\])?$} $pin -> stem bit] && $stem != "apb_pclk"} {
    if {$stem == "apb_psel"} {
      regexp {\d+} $bit number
      lappend expected $pin "apb_psel_out\[[expr {($number + 3) % 4}]\]"
    } else {
      lappend expected $pin ${stem}_out$bit
    }
  }
}
foreach {from to} $expected {
  set found 0
  foreach arc $arcs {
    if {[dict get $arc pin] == $to && [dict get $arc related] == $from} {
      set found 1
    }
  }
  if {!$found} {
    lappend structure "no arc from $from to $to"
  }
}
check_item "view structure" [expr {[llength $structure] == 0}] \
  "[expr {[llength $expected] / 2}] feedthrough arcs expected, [llength $structure] faults"
foreach line [lrange $structure 0 9] {
  puts "     $line"
}
puts "Compared $compared tables"

finish_checks
