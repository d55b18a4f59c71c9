# Hold endpoints and clock arrivals at FF and SS

# Read the settings
proc shift_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  return $default
}
set parasitics [shift_setting HOLD_SHIFT_PARASITICS ""]
set out_prefix [shift_setting HOLD_SHIFT_OUT ""]
set dump_limit [shift_setting HOLD_SHIFT_DUMP_LIMIT 60.0]
set shift_limit [shift_setting HOLD_SHIFT_LIMIT 40.0]
set repair_margin [shift_setting HOLD_SHIFT_MARGIN 15.0]
set base_prefix [shift_setting HOLD_SHIFT_BASE ""]
set dump_endpoints [shift_setting HOLD_SHIFT_ENDPOINTS 1]
set corners [lsort -decreasing [shift_setting HOLD_SHIFT_CORNERS "slow fast"]]
if {[lsort $corners] ni {{fast slow} fast slow}} {
  error "hold_shift: HOLD_SHIFT_CORNERS must hold slow, fast or both"
}
if {$out_prefix == ""} {
  error "hold_shift: HOLD_SHIFT_OUT must name the output prefix"
}
if {$parasitics == ""} {
  error "hold_shift: HOLD_SHIFT_PARASITICS must be a SPEF file, placement, loaded or none"
}
file mkdir [file dirname $out_prefix]

# Load the design unless the calling session has it
# "loaded" keeps the caller's netlist, constraints and parasitics, as in the route stage after its repair.
# "none" only compares dumps that exist.
if {$parasitics != "loaded" && $parasitics != "none"} {
  set db_file [shift_setting HOLD_SHIFT_DB ""]
  if {$db_file == "" || ![file exists $db_file]} {
    error "hold_shift: database '$db_file' is missing"
  }
  if {$parasitics != "placement"} {
    foreach corner $corners {
      if {![file exists [string map [list CORNER $corner] $parasitics]]} {
        error "hold_shift: parasitics file [string map [list CORNER $corner] $parasitics] is missing"
      }
    }
  }
  source flow/scripts/settings.tcl
  set_thread_count [shift_setting HOLD_SHIFT_THREADS 4]
  puts "hold_shift: reading $db_file"
  read_db $db_file

  # Read the libraries of the corners asked for
  # With one corner loaded, a pin's late arrival is that corner's own, which gives the late arrival at FF.
  if {[llength $corners] == 2} {
    source flow/scripts/corners.tcl
  } else {
    source $platform_dir/liberty_suppressions.tcl
    set lib_dir $platform_dir/lib/NLDM
    set process [dict get {slow SS fast FF} $corners]
    define_corners $corners
    foreach flavour {LVT RVT SLVT} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty -corner $corners [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${date}.lib*] 0]
      }
    }
    read_liberty -corner $corners $lib_dir/fakeregfile_64x64.lib
  }
  set ::clock_tree_built 1

  # Estimate the wires as the tree stage does, or read them
  # The tree stage estimates clock wires on M5, where the trunk runs, before and after reading the constraints.
  if {$parasitics == "placement"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    source flow/scripts/constraints.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "hold_shift: wires estimated from the placement, clock wires on M5"
  } else {
    foreach corner $corners {
      read_spef -corner $corner [string map [list CORNER $corner] $parasitics]
    }
    source flow/scripts/constraints.tcl
    puts "hold_shift: wires read from $parasitics at $corners"
  }
}

# Find the cell that drives a clock pin through buffers and inverters
# The answer is a clock gate, or the port for a pin on the free-running tree.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver == ""} {
      return "undriven"
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [string map {\\ {}} [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "unconnected"
}

# Give a database name as the timer spells it, without escapes
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Name the bank engine gate kind of a clock source
proc bank_gate_kind {source} {
  if {[regexp {u_bank/(select_copy.*\.)?u_(held|write|entry)_clock_gate/} $source -> copy kind]} {
    return $kind
  }
  return ""
}

# Measure the 1st percentile, median and the ends of a list
proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return {0 - - - - -}
  }
  set low [lindex $sorted [expr {int(floor(0.01 * ($count - 1)))}]]
  set median [lindex $sorted [expr {($count - 1) / 2}]]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double($count)}]
  return [list $count [lindex $sorted 0] $low $median $mean [lindex $sorted end]]
}

if {$parasitics != "none"} {
  set block [ord::get_db_block]
  set ps 1e12

  # Collect the hold endpoints at the fast corner
  # Path ends are copied out before any pin query, because a pin query can start a new search that frees
  # them. The launch arrival is read at the launching clock pin. The path's clock skew counts the
  # reconvergence credit with the other sign from the required time, so the two together give back the
  # hold uncertainty, which checks that the pin's arrival is this corner's.
  set hold_uncertainty 8.0
  if {$dump_endpoints && "fast" ni $corners} {
    error "hold_shift: the hold endpoints need the fast corner"
  }
  if {$dump_endpoints} {
    puts [format "hold_shift: finding hold endpoints under %.1f ps at FF" $dump_limit]
    set path_limit 200000
    set ends [find_timing_paths -path_delay min -scenes fast -group_path_count $path_limit -endpoint_path_count 1 \
      -slack_max $dump_limit]
    if {[llength $ends] >= $path_limit} {
      error "hold_shift: $path_limit endpoints or more under $dump_limit ps; the dump would be cut short"
    }
    set rows {}
    foreach end $ends {
      set pins [[$end path] pins]
      set start [get_property $end startpoint]
      set start_name [get_full_name $start]
      set launch_pin ""
      set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start_name]
      if {$index >= 0 && $index + 1 < [llength $pins]} {
        set launch_pin [get_full_name [lindex $pins [expr {$index + 1}]]]
      }
      set clock ""
      catch {set clock [get_name [get_property $end endpoint_clock]]}
      set capture ""
      set capture_pin ""
      set skew ""
      set margin [expr {[$end margin] * $ps}]
      set required [expr {[$end data_required_time] * $ps}]
      if {[$end is_check] && [set target [$end target_clk_path]] != "NULL"} {
        set capture_pin [get_full_name [$target pin]]
        set capture [expr {[$end target_clk_delay] * $ps}]
        set skew [expr {[$end clk_skew] * $ps}]
      }
      set points {}
      foreach point [get_property $end points] {
        lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
      }
      lappend rows [dict create endpoint [get_full_name [get_property $end endpoint]] start $start_name \
        launch_pin $launch_pin clock $clock slack [expr {[$end slack] * $ps}] \
        arrival [expr {[$end data_arrival_time] * $ps}] required $required margin $margin \
        capture $capture capture_pin $capture_pin skew $skew points $points]
    }
    puts "hold_shift: [llength $rows] endpoints copied"

    # Classify each endpoint and write the dump
    set dump [open ${out_prefix}_endpoints.tsv w]
    puts $dump [join {endpoint class slack start launch capture data hold_time crpr capture_gate
      hold_buffers buffer_delay clock} \t]
    set launch_faults 0
    set launch_worst 0.0
    set class_count [dict create]
    foreach row $rows {
      dict with row {}
      set end_inst "NULL"
      set end_pin $endpoint
      if {[string first / $endpoint] >= 0} {
        set end_iterm [sta::sta_to_db_pin [sta::find_pin $endpoint]]
        if {$end_iterm == "NULL"} {
          error "hold_shift: endpoint $endpoint is not in the database"
        }
        set end_inst [$end_iterm getInst]
        set end_pin [[$end_iterm getMTerm] getName]
      }
      set start_is_port [expr {[string first / $start] < 0}]
      set gate ""
      set kind ""
      if {$capture_pin != "" && [string first / $capture_pin] >= 0} {
        set gate [clock_source [sta::sta_to_db_pin [sta::find_pin $capture_pin]]]
        set kind [bank_gate_kind $gate]
      }
      set master "NULL"
      if {$end_inst != "NULL"} {
        set master [$end_inst getMaster]
      }
      if {$end_inst == "NULL"} {
        set class "output port"
      } elseif {$start_is_port} {
        set class "input port"
      } elseif {[$master isBlock]} {
        set class "register file input"
      } elseif {[string match ICG* [$master getName]]} {
        set class "clock gate enable"
      } elseif {![$master isSequential] || ($end_pin != "D" && $end_pin != "SI")} {
        set class "other check"
      } elseif {$kind != ""} {
        set class "gated bank D/SI"
      } elseif {$end_pin == "SI"} {
        set class "scan link SI"
      } else {
        set class "D pin, other"
      }
      dict incr class_count $class

      # Read the launch arrival and check it
      set launch ""
      if {$capture != ""} {
        if {$launch_pin != ""} {
          set launch [get_property [sta::find_pin $launch_pin] arrival_min_rise]
        } elseif {$start_is_port} {
          set launch 0.0
        }
      }
      set crpr ""
      if {$launch != ""} {
        set credit_and_uncertainty [expr {$required - $capture - $margin}]
        set credit_less_uncertainty [expr {$skew - $launch + $capture}]
        set uncertainty [expr {($credit_and_uncertainty - $credit_less_uncertainty) / 2.0}]
        set crpr [expr {$credit_and_uncertainty - $uncertainty}]
        set difference [expr {abs($uncertainty - $hold_uncertainty)}]
        set launch_worst [expr {max($launch_worst, $difference)}]
        if {$difference > 0.05} {
          incr launch_faults
          if {$launch_faults <= 5} {
            puts [format "hold_shift: %s launched at %s %.3f ps gives %.3f ps of uncertainty" $endpoint $launch_pin \
              $launch $uncertainty]
          }
        }
      }

      # Add up the hold buffers on the path
      # A run of buffers is timed from its first input to the pin that it feeds, so the wire from the
      # driver to the first buffer stays with the path.
      set buffers 0
      set buffer_delay 0.0
      set run_start ""
      foreach point $points {
        lassign $point name time
        set is_buffer [regexp {(^|/)hold[0-9]+/[^/]+$} $name]
        if {$is_buffer} {
          if {[string match */A $name]} {
            incr buffers
          }
          if {$run_start == ""} {
            set run_start $time
          }
        } elseif {$run_start != ""} {
          set buffer_delay [expr {$buffer_delay + $time - $run_start}]
          set run_start ""
        }
      }
      set data ""
      if {$launch != ""} {
        set data [format %.3f [expr {$arrival - $launch}]]
        set launch [format %.3f $launch]
        set capture [format %.3f $capture]
        set crpr [format %.3f $crpr]
      }
      puts $dump [join [list $endpoint $class [format %.3f $slack] $start $launch $capture $data [format %.3f $margin] \
        $crpr $gate $buffers [format %.3f $buffer_delay] $clock] \t]
    }
    close $dump
    dict for {class count} $class_count {
      puts [format "hold_shift: %-22s %6d endpoints" $class $count]
    }
    puts [format "hold_shift: launch arrivals give the %.0f ps uncertainty back within %.3f ps, %d off by over 0.05 ps" \
      $hold_uncertainty $launch_worst $launch_faults]
    puts "hold_shift: wrote ${out_prefix}_endpoints.tsv"
    if {$launch_faults > 0} {
      error "hold_shift: $launch_faults launch arrivals disagree with their pins"
    }
  }

  # Group the core clock's clock pins
  # With both corners loaded the timer gives the late arrival at SS and the early one at FF.
  set late_name [dict get {slow SS_late fast FF_late} [lindex $corners 0]]
  set early_name [dict get {slow SS_early fast FF_early} [lindex $corners end]]
  puts "hold_shift: grouping the clock pins, $late_name and $early_name"
  set arrivals [open ${out_prefix}_arrivals.tsv w]
  puts $arrivals [join [list pin group source $late_name $early_name] \t]
  set group_pins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_pins {}
    if {[$master isBlock]} {
      set clock_pins {rclk wclk}
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set clock_pins {CLK}
    }
    foreach pin_name $clock_pins {
      set iterm [$inst findITerm $pin_name]
      if {$iterm == "NULL"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/$pin_name"]
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {[lsearch -exact $clocks core_clk] < 0} {
        continue
      }
      set source [clock_source $iterm]
      set kind [bank_gate_kind $source]
      if {[$master isBlock]} {
        set group "register file"
      } elseif {![string match SDFH* [$master getName]]} {
        set group "other core_clk register"
      } elseif {[string match u_splat_view* [$inst getName]]} {
        set group "splat generator"
      } elseif {$kind == "held"} {
        set group "held splat"
      } elseif {$kind != ""} {
        set group "other gated bank"
      } else {
        set group "other core_clk SDFH"
      }
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      dict lappend group_pins $group [list [plain_name [$inst getName]]/$pin_name $late $early $source]
      puts $arrivals [join [list [plain_name [$inst getName]]/$pin_name $group $source [format %.3f $late] [format %.3f $early]] \t]
    }
  }
  close $arrivals
  set all_late {}
  puts [format "%-24s %6s  %-23s  %-23s" group pins "$late_name min/mean/max" "$early_name min/mean/max"]
  foreach group {"splat generator" "held splat" "other gated bank" "other core_clk SDFH" "register file"
                 "other core_clk register"} {
    if {![dict exists $group_pins $group]} {
      puts [format "%-24s %6d" $group 0]
      continue
    }
    set late [lmap item [dict get $group_pins $group] {lindex $item 1}]
    set early [lmap item [dict get $group_pins $group] {lindex $item 2}]
    if {$group != "other core_clk register"} {
      set all_late [concat $all_late $late]
    }
    lassign [spread $late] count late_min - - late_mean late_max
    lassign [spread $early] count early_min - - early_mean early_max
    puts [format "%-24s %6d  %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f" $group $count $late_min $late_mean $late_max \
      $early_min $early_mean $early_max]
  }
  set scan_late {}
  foreach group {"splat generator" "held splat" "other gated bank" "other core_clk SDFH"} {
    if {[dict exists $group_pins $group]} {
      set scan_late [concat $scan_late [lmap item [dict get $group_pins $group] {lindex $item 1}]]
    }
  }
  foreach {title values} [list "scan registers" $scan_late "scan registers and register file pins" $all_late] {
    puts [format "hold_shift: %s window of the %s %.1f to %.1f ps, %.1f ps" $late_name $title \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  puts "hold_shift: wrote ${out_prefix}_arrivals.tsv"
}

# Read a dump into a dictionary by its first column
proc read_dump {path} {
  if {![file exists $path]} {
    error "hold_shift: dump $path is missing"
  }
  set stream [open $path]
  set header [split [gets $stream] \t]
  set rows [dict create]
  while {[gets $stream line] >= 0} {
    set row [dict create]
    foreach name $header value [split $line \t] {
      dict set row $name $value
    }
    dict set rows [lindex [split $line \t] 0] $row
  }
  close $stream
  return $rows
}

# Compare the endpoints with the base dump
# The shift is the slack here less the slack in the base. Its clock part is the change of the capture arrival
# less the change of the launch arrival, with the change of the reconvergence credit, and its data part is the
# change of the data delay less the change of the hold time, so that the shift is the data part less the clock
# part. Every endpoint under the limit in either dump is compared.
if {$base_prefix != "" && $dump_endpoints} {
  puts "hold_shift: comparing ${out_prefix}_endpoints.tsv with ${base_prefix}_endpoints.tsv"
  set base [read_dump ${base_prefix}_endpoints.tsv]
  set here [read_dump ${out_prefix}_endpoints.tsv]
  set names [lsort -unique [concat [dict keys $base] [dict keys $here]]]
  set shifts [open ${out_prefix}_shift.tsv w]
  puts $shifts [join {endpoint class base_slack slack shift clock_part data_part base_start start} \t]
  set by_class [dict create]
  set missing_here 0
  set missing_base 0
  set decomposition_faults 0
  foreach name $names {
    if {![dict exists $here $name]} {
      if {[dict get $base $name slack] < $shift_limit} {
        incr missing_here
      }
      continue
    }
    if {![dict exists $base $name]} {
      if {[dict get $here $name slack] < $shift_limit} {
        incr missing_base
      }
      continue
    }
    set old [dict get $base $name]
    set new [dict get $here $name]
    if {[dict get $old slack] >= $shift_limit && [dict get $new slack] >= $shift_limit} {
      continue
    }
    set class [dict get $new class]
    set shift [expr {[dict get $new slack] - [dict get $old slack]}]
    set clock_part ""
    set data_part ""
    if {[dict get $old launch] != "" && [dict get $new launch] != ""} {
      set clock_part [expr {[dict get $new capture] - [dict get $old capture] - [dict get $new launch] \
        + [dict get $old launch] + [dict get $new crpr] - [dict get $old crpr]}]
      set data_part [expr {[dict get $new data] - [dict get $old data] - [dict get $new hold_time] \
        + [dict get $old hold_time]}]
      if {abs($data_part - $clock_part - $shift) > 0.01} {
        incr decomposition_faults
      }
    }
    dict lappend by_class $class [list $shift $clock_part $data_part $name [dict get $old slack] [dict get $new slack] \
      [expr {[dict get $old start] == [dict get $new start]}]]
    puts $shifts [join [list $name $class [dict get $old slack] [dict get $new slack] [format %.3f $shift] \
      [expr {$clock_part == "" ? "" : [format %.3f $clock_part]}] [expr {$data_part == "" ? "" : [format %.3f $data_part]}] \
      [dict get $old start] [dict get $new start]] \t]
  }
  close $shifts
  puts [format "hold_shift: %d endpoints under %.1f ps in the base and %d here are missing from the other dump" \
    $missing_here $shift_limit $missing_base]
  if {$decomposition_faults > 0} {
    error "hold_shift: $decomposition_faults shifts do not equal their data part less their clock part"
  }

  # Report each class, over every endpoint compared and over those that the base left at the margin
  proc class_table {title by_class low high} {
    global repair_margin
    puts "hold_shift: $title"
    puts [format "%-20s %6s %7s %7s %7s %7s  %7s %7s  %6s %6s %6s" class count worst "1%" median mean \
      clock50 data50 base<M here<5 start]
    set worst_rows {}
    foreach class {"scan link SI" "D pin, other" "gated bank D/SI" "register file input" "clock gate enable"
                   "input port" "output port" "other check"} {
      if {![dict exists $by_class $class]} {
        continue
      }
      set items {}
      foreach item [dict get $by_class $class] {
        if {[lindex $item 4] >= $low && [lindex $item 4] < $high} {
          lappend items $item
        }
      }
      if {[llength $items] == 0} {
        continue
      }
      set items [lsort -real -index 0 $items]
      lassign [spread [lmap item $items {lindex $item 0}]] count worst low_tail median mean
      set clocks [lmap item $items {expr {[lindex $item 1] == "" ? [continue] : [lindex $item 1]}}]
      set datas [lmap item $items {expr {[lindex $item 2] == "" ? [continue] : [lindex $item 2]}}]
      set clock_median [expr {[llength $clocks] ? [lindex [spread $clocks] 3] : 0.0}]
      set data_median [expr {[llength $datas] ? [lindex [spread $datas] 3] : 0.0}]
      set under_margin [llength [lmap item $items {expr {[lindex $item 4] < $repair_margin ? 1 : [continue]}}]]
      set under_goal [llength [lmap item $items {expr {[lindex $item 5] < 5.0 ? 1 : [continue]}}]]
      set moved_start [llength [lmap item $items {expr {[lindex $item 6] ? [continue] : 1}}]]
      puts [format "%-20s %6d %7.2f %7.2f %7.2f %7.2f  %7.2f %7.2f  %6d %6d %6d" $class $count $worst $low_tail \
        $median $mean $clock_median $data_median $under_margin $under_goal $moved_start]
      foreach item [lrange $items 0 4] {
        lappend worst_rows [concat [list $class] $item]
      }
    }
    return $worst_rows
  }
  set worst_rows [class_table "every endpoint under $shift_limit ps in either dump" $by_class -1e9 1e9]
  puts "hold_shift: base<M counts base slacks under the $repair_margin ps margin, here<5 slacks here under 5 ps,"
  puts "hold_shift: start the endpoints whose worst path starts elsewhere, clock50 and data50 the parts' medians"
  class_table "endpoints that the base holds within 5 ps above the $repair_margin ps margin" $by_class \
    $repair_margin [expr {$repair_margin + 5.0}]

  # List the worst endpoints of each class, and every endpoint under the goal
  puts "hold_shift: worst endpoints of each class"
  puts [format "%-20s %8s %8s %8s %8s %8s  %s" class base here shift clock data endpoint]
  set under_goal {}
  dict for {class items} $by_class {
    foreach item $items {
      if {[lindex $item 5] < 5.0 && $class != "output port"} {
        lappend under_goal [concat [list $class] $item]
      }
    }
  }
  foreach row [concat $worst_rows [list {}] [lsort -real -index 6 $under_goal]] {
    if {$row == {}} {
      puts "hold_shift: endpoints under 5 ps here, output ports aside"
      continue
    }
    lassign $row class shift clock_part data_part name old_slack new_slack same_start
    puts [format "%-20s %8.2f %8.2f %8.2f %8s %8s  %s%s" $class $old_slack $new_slack $shift \
      [expr {$clock_part == "" ? "-" : [format %.2f $clock_part]}] [expr {$data_part == "" ? "-" : [format %.2f $data_part]}] \
      $name [expr {$same_start ? "" : " (other start)"}]]
  }
  puts "hold_shift: wrote ${out_prefix}_shift.tsv"
}

# Compare the clock arrivals with the base dump, pin by pin
if {$base_prefix != ""} {
  set base [read_dump ${base_prefix}_arrivals.tsv]
  set here [read_dump ${out_prefix}_arrivals.tsv]
  set base_columns [lrange [dict keys [lindex [dict values $base] 0]] 3 end]
  set columns [lmap column [lrange [dict keys [lindex [dict values $here] 0]] 3 end] \
    {expr {$column in $base_columns ? $column : [continue]}}]
  if {[llength $columns] == 0} {
    error "hold_shift: the arrival dumps share no corner"
  }
  if {[llength $columns] == 1} {
    lappend columns [lindex $columns 0]
  }
  puts "hold_shift: arrival here less arrival in the base, per pin, min/mean/max"
  puts [format "%-24s %6s  %-23s  %-23s" group pins "[lindex $columns 0] change" "[lindex $columns 1] change"]
  set changes [dict create]
  dict for {pin row} $here {
    if {![dict exists $base $pin]} {
      error "hold_shift: $pin is missing from ${base_prefix}_arrivals.tsv"
    }
    foreach column [lsort -unique $columns] {
      dict lappend changes [list [dict get $row group] $column] \
        [expr {[dict get $row $column] - [dict get $base $pin $column]}]
    }
  }
  foreach group {"splat generator" "held splat" "other gated bank" "other core_clk SDFH" "register file"
                 "other core_clk register"} {
    if {![dict exists $changes [list $group [lindex $columns 0]]]} {
      continue
    }
    lassign [spread [dict get $changes [list $group [lindex $columns 0]]]] count late_min - - late_mean late_max
    lassign [spread [dict get $changes [list $group [lindex $columns 1]]]] count early_min - - early_mean early_max
    puts [format "%-24s %6d  %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f" $group $count $late_min $late_mean $late_max \
      $early_min $early_mean $early_max]
  }
}

# Time the held splat clones against the splat generator registers that launch into them
# A path's slack with no buffer takes out each run of hold buffers from its first input to the pin that it
# feeds, which keeps the wire from the driver, so it is an estimate. The clones' late arrival at FF is the
# capture arrival of their hold paths.
if {$parasitics != "none" && [shift_setting HOLD_SHIFT_CLONES 1] && "fast" in $corners} {
  puts "hold_shift: timing the held splat clones against their splat generator registers"
  set clones {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [bank_gate_kind [$inst getName]] == "held"} {
      lappend clones $inst
    }
  }
  if {[llength $clones] == 0} {
    error "hold_shift: no held splat clone found"
  }
  set clone_of [dict create]
  set held_inputs {}
  set clone_inputs [dict create]
  foreach clone $clones {
    foreach iterm [[[$clone findITerm GCLK] getNet] getITerms] {
      set register [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$register getMaster] isSequential]} {
        continue
      }
      dict set clone_of [plain_name [$register getName]] [plain_name [$clone getName]]
      foreach pin_name {D SI} {
        set pin [sta::find_pin "[$register getName]/$pin_name"]
        lappend held_inputs $pin
        dict lappend clone_inputs [plain_name [$clone getName]] $pin
      }
    }
  }

  # Find the splat generator registers in each clone's fan-in
  set splat_clock_pins [dict create]
  dict for {name pins} $clone_inputs {
    set launchers {}
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {[string match u_splat_view* $start_name] && [string first / $start_name] >= 0} {
        set register [string range $start_name 0 [expr {[string last / $start_name] - 1}]]
        lappend launchers $register
        dict set splat_clock_pins $register [sta::find_pin $register/CLK]
      }
    }
    dict set clone_launchers $name [lsort -unique $launchers]
  }
  puts "hold_shift: [llength $clones] clones, [dict size $clone_of] held registers,\
    [dict size $splat_clock_pins] splat generator registers launch into them"

  # Copy the hold paths from the splat generators into the held splat
  set ends [find_timing_paths -path_delay min -scenes fast -from [dict values $splat_clock_pins] -to $held_inputs \
    -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint]
  set paths {}
  foreach end $ends {
    set points {}
    foreach point [get_property $end points] {
      lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    lappend paths [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
      [expr {[$end slack] * $ps}] [expr {[$end target_clk_delay] * $ps}] $points]
  }
  puts "hold_shift: [llength $paths] hold paths from the splat generators into the held splat"

  # Take the buffers out of each path and collect it by clone
  set clone_paths [dict create]
  set endpoint_bare [dict create]
  set path_dump [open ${out_prefix}_held_paths.tsv w]
  puts $path_dump [join {endpoint clone start slack capture launch buffers buffer_delay slack_without_buffers} \t]
  foreach path $paths {
    lassign $path endpoint start slack capture points
    set register [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
    set launcher [string range $start 0 [expr {[string last / $start] - 1}]]
    set launch [get_property [dict get $splat_clock_pins $launcher] arrival_min_rise]
    set buffers 0
    set buffer_delay 0.0
    set run_start ""
    foreach point $points {
      lassign $point name time
      if {[regexp {(^|/)hold[0-9]+/[^/]+$} $name]} {
        if {[string match */A $name]} {
          incr buffers
        }
        if {$run_start == ""} {
          set run_start $time
        }
      } elseif {$run_start != ""} {
        set buffer_delay [expr {$buffer_delay + $time - $run_start}]
        set run_start ""
      }
    }
    set bare [expr {$slack - $buffer_delay}]
    set clone [dict get $clone_of $register]
    dict lappend clone_paths $clone [list $slack $bare $capture $launch $buffers $endpoint $launcher]
    if {![dict exists $endpoint_bare $endpoint] || $bare < [dict get $endpoint_bare $endpoint]} {
      dict set endpoint_bare $endpoint $bare
    }
    puts $path_dump [join [list $endpoint $clone $start [format %.3f $slack] [format %.3f $capture] [format %.3f $launch] \
      $buffers [format %.3f $buffer_delay] [format %.3f $bare]] \t]
  }
  close $path_dump

  # Report each clone
  puts [format "%-46s %4s %5s  %-17s %-17s %7s %7s %7s %4s" clone regs paths "FF early min/max" "FF late min/max" \
    "launch" "slack" "bare" "bufs"]
  set worst_bare 1e9
  set lead_all {}
  foreach clone [lsort [dict keys $clone_inputs]] {
    set early {}
    dict for {register name} $clone_of {
      if {$name == $clone} {
        lappend early [get_property [sta::find_pin $register/CLK] arrival_min_rise]
      }
    }
    set launchers [dict get $clone_launchers $clone]
    set launch_min ""
    if {[llength $launchers] > 0} {
      set launch_min [tcl::mathfunc::min {*}[lmap register $launchers \
        {get_property [dict get $splat_clock_pins $register] arrival_min_rise}]]
    }
    if {![dict exists $clone_paths $clone]} {
      puts [format "%-46s %4d %5d  %7.1f %7.1f  %-17s %7s" $clone [expr {[llength $early]}] 0 \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] - \
        [expr {$launch_min == "" ? "-" : [format %.1f $launch_min]}]]
      continue
    }
    set items [dict get $clone_paths $clone]
    set late [lmap item $items {lindex $item 2}]
    set slack [tcl::mathfunc::min {*}[lmap item $items {lindex $item 0}]]
    set bare [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
    set buffers [tcl::mathop::+ {*}[lmap item $items {lindex $item 4}]]
    set worst_bare [expr {min($worst_bare, $bare)}]
    lappend lead_all [expr {[tcl::mathfunc::min {*}$early] - $launch_min}]
    puts [format "%-46s %4d %5d  %7.1f %7.1f  %7.1f %7.1f  %7.1f %7.2f %7.2f %4d" $clone [llength $early] [llength $items] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late] \
      [tcl::mathfunc::max {*}$late] $launch_min $slack $bare $buffers]
  }
  puts [format "hold_shift: clones' earliest register less their earliest splat generator register at FF, %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$lead_all] [tcl::mathfunc::max {*}$lead_all]]
  puts [format "hold_shift: worst splat generator to held splat hold without buffers %.2f ps, %.2f ps short of +5 ps at FF" \
    $worst_bare [expr {max(0.0, 5.0 - $worst_bare)}]]
  puts "hold_shift: wrote ${out_prefix}_held_paths.tsv"

  # Count the held splat endpoints still short of +5 ps without buffers after a move of either group at FF
  # The scan links from a splat generator register into a held register are counted apart, because the chain
  # order sets them, while the D pins are the functional paths.
  proc pin_kind {endpoint} {
    return [expr {[string match */SI $endpoint] ? "SI" : "D"}]
  }
  puts "hold_shift: held splat endpoints still short of +5 ps with no buffer after a move at FF of"
  puts [format "hold_shift:   %-6s %6s %8s  %s" pins count worst "0/10/20/30/40/50/60 ps"]
  set worst_kind [dict create D 1e9 SI 1e9 all 1e9]
  foreach kind {D SI all} {
    set bares {}
    dict for {endpoint bare} $endpoint_bare {
      if {$kind == "all" || [pin_kind $endpoint] == $kind} {
        lappend bares $bare
      }
    }
    if {[llength $bares] == 0} {
      continue
    }
    dict set worst_kind $kind [tcl::mathfunc::min {*}$bares]
    set counts {}
    foreach move {0 10 20 30 40 50 60} {
      lappend counts [llength [lmap bare $bares {expr {$bare + $move < 5.0 ? 1 : [continue]}}]]
    }
    puts [format "hold_shift:   %-6s %6d %8.2f  %s" $kind [llength $bares] [dict get $worst_kind $kind] [join $counts /]]
  }

  # Estimate what each move does at SS
  # A move at FF is taken to SS in the ratio of the group's own arrivals at the two corners, late at SS against
  # the arrival that the hold paths use at FF, early for the launching splat generators and late for the
  # held splat. This scales a tree delay as a whole, so it is an estimate.
  if {"slow" in $corners} {
    proc window {values} {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      return [format "%.1f to %.1f ps, %.1f ps" $low $high [expr {$high - $low}]]
    }
    set splat_ss [lmap item [dict get $group_pins "splat generator"] {lindex $item 1}]
    set held_ss [lmap item [dict get $group_pins "held splat"] {lindex $item 1}]
    set rest_ss {}
    foreach group {"other gated bank" "other core_clk SDFH"} {
      set rest_ss [concat $rest_ss [lmap item [dict get $group_pins $group] {lindex $item 1}]]
    }
    puts "hold_shift: SS window of the scan registers now [window [concat $splat_ss $held_ss $rest_ss]]"
    set launchers [lsort -unique [concat {*}[lmap items [dict values $clone_paths] {lmap item $items {lindex $item 6}}]]]
    set launch_ss [lmap register $launchers {get_property [dict get $splat_clock_pins $register] arrival_max_rise}]
    set launch_ff [lmap register $launchers {get_property [dict get $splat_clock_pins $register] arrival_min_rise}]
    set splat_ratio [expr {[tcl::mathop::+ {*}$launch_ss] / [tcl::mathop::+ {*}$launch_ff]}]

    foreach kind {D all} {
      # Aim each clone at its own worst path
      set held_needs {}
      set held_ratios {}
      set moved_held {}
      foreach clone [lsort [dict keys $clone_paths]] {
        set items {}
        foreach item [dict get $clone_paths $clone] {
          if {$kind == "all" || [pin_kind [lindex $item 5]] == $kind} {
            lappend items $item
          }
        }
        set late_ss {}
        dict for {register name} $clone_of {
          if {$name == $clone} {
            lappend late_ss [get_property [sta::find_pin $register/CLK] arrival_max_rise]
          }
        }
        if {[llength $items] == 0} {
          set moved_held [concat $moved_held $late_ss]
          continue
        }
        set need [expr {max(0.0, 5.0 - [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]])}]
        set late_ff [lmap item [dict get $clone_paths $clone] {lindex $item 2}]
        set ratio [expr {[tcl::mathop::+ {*}$late_ss] / [llength $late_ss] / ([tcl::mathop::+ {*}$late_ff] / [llength $late_ff])}]
        lappend held_needs $need
        lappend held_ratios $ratio
        foreach arrival $late_ss {
          lappend moved_held [expr {$arrival - $need * $ratio}]
        }
      }
      set held_needs [lsort -real $held_needs]
      puts [format "hold_shift: %s paths, held clones aimed one by one, %.1f to %.1f ps earlier at FF (median %.1f ps,\
        SS/FF %.2f to %.2f): held splat at SS [window $moved_held], window [window [concat $splat_ss $moved_held $rest_ss]]" \
        $kind [lindex $held_needs 0] [lindex $held_needs end] [lindex $held_needs [expr {[llength $held_needs] / 2}]] \
        [tcl::mathfunc::min {*}$held_ratios] [tcl::mathfunc::max {*}$held_ratios]]

      # Move every splat generator leaf by the worst path's need
      set splat_move [expr {max(0.0, 5.0 - [dict get $worst_kind $kind])}]
      set moved_splat [lmap arrival $splat_ss {expr {$arrival + $splat_move * $splat_ratio}}]
      puts [format "hold_shift: %s paths, splat generators %.1f ps later at FF (SS/FF %.2f, %.1f ps at SS): splat\
        generators at SS [window $moved_splat], window [window [concat $moved_splat $held_ss $rest_ss]]" \
        $kind $splat_move $splat_ratio [expr {$splat_move * $splat_ratio}]]
    }

    # Bring the splat generators to the mean of the other scan registers at SS
    set others [concat $held_ss $rest_ss]
    set mean_move [expr {[tcl::mathop::+ {*}$others] / [llength $others] - [tcl::mathop::+ {*}$splat_ss] / [llength $splat_ss]}]
    set counts {}
    foreach kind {D SI} {
      set short 0
      dict for {endpoint bare} $endpoint_bare {
        if {[pin_kind $endpoint] == $kind && $bare + $mean_move / $splat_ratio < 5.0} {
          incr short
        }
      }
      lappend counts $short
    }
    set moved_splat [lmap arrival $splat_ss {expr {$arrival + $mean_move}}]
    puts [format "hold_shift: splat generators brought to the other scan registers' mean at SS (%.1f ps, %.1f ps at FF):\
      window [window [concat $moved_splat $others]], held splat D and SI endpoints still short without buffers %s" \
      $mean_move [expr {$mean_move / $splat_ratio}] [join $counts /]]
  }
}

# Time the paths that a move of either group changes
# A later splat generator tree gains hold on its paths into the held splat and loses it on the paths into its
# own registers from elsewhere, and at SS it loses setup on the paths that it launches and gains on those that
# it captures. An earlier held splat does the opposite at its own ends.
if {$parasitics != "none" && [shift_setting HOLD_SHIFT_CLONES 1] && "fast" in $corners} {
  proc worst_path {delay scene from to keep} {
    set found {}
    set targets [expr {[llength $to] ? [list -to $to] : {}}]
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -from $from {*}$targets -group_path_count 100000 \
        -endpoint_path_count 1] {
      lappend found [list [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
    set kept {}
    foreach item [lsort -real -index 0 $found] {
      if {[{*}$keep [lindex $item 1] [lindex $item 2]]} {
        lappend kept $item
      }
    }
    return $kept
  }
  proc in_splat {name} {
    return [string match u_splat_view* $name]
  }
  proc in_held {name} {
    global clone_of
    set slash [string last / $name]
    return [expr {$slash >= 0 && [dict exists $clone_of [string range $name 0 [expr {$slash - 1}]]]}]
  }
  proc splat_to_outside {start end} {
    return [expr {![in_splat $end]}]
  }
  proc outside_to_splat {start end} {
    return [expr {![in_splat $start]}]
  }
  proc held_to_outside {start end} {
    return [expr {![in_held $end]}]
  }
  proc outside_to_held {start end} {
    return [expr {![in_held $start]}]
  }
  proc other_to_held {start end} {
    return [expr {![in_held $start] && ![in_splat $start]}]
  }

  # Collect the clock and data pins of both groups and the starts elsewhere
  set splat_clock {}
  set splat_data {}
  set held_clock {}
  set held_data {}
  set other_starts [all_inputs]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain_name [$inst getName]]
    if {[$master isBlock]} {
      lappend other_starts [sta::find_pin $name/rclk] [sta::find_pin $name/wclk]
      continue
    }
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [sta::find_pin $name/CLK]
    if {[string match u_splat_view* $name] && [string match SDFH* [$master getName]]} {
      lappend splat_clock $clock_pin
      lappend splat_data [sta::find_pin $name/D] [sta::find_pin $name/SI]
    } elseif {[dict exists $clone_of $name]} {
      lappend held_clock $clock_pin
      lappend held_data [sta::find_pin $name/D] [sta::find_pin $name/SI]
    } else {
      lappend other_starts $clock_pin
    }
  }

  # Report the worst path of each kind
  # The last word of each kind names the group whose move works against it.
  set kinds [list \
    "hold at FF, splat generators to elsewhere" min fast $splat_clock {} splat_to_outside "" \
    "hold at FF, elsewhere to splat generators" min fast $other_starts $splat_data outside_to_splat splat \
    "hold at FF, held splat to elsewhere" min fast $held_clock {} held_to_outside held \
    "hold at FF, others (not splat) to held splat" min fast $other_starts $held_data other_to_held ""]
  if {"slow" in $corners} {
    lappend kinds \
      "setup at SS, splat generators to elsewhere" max slow $splat_clock {} splat_to_outside splat \
      "setup at SS, elsewhere to splat generators" max slow $other_starts $splat_data outside_to_splat "" \
      "setup at SS, held splat to elsewhere" max slow $held_clock {} held_to_outside "" \
      "setup at SS, elsewhere to held splat" max slow [concat $other_starts $splat_clock] $held_data outside_to_held held
  }

  # Count the endpoints that a move at FF, or its SS share, would take under the goal
  puts "hold_shift: worst path of each kind; where the move named works against it, its endpoints under the goal"
  puts "hold_shift: (+5 ps hold, +25 ps setup) after 0, 10, 20, 30, 40 and 50 ps at FF, taken to SS at 2.0 times for"
  puts "hold_shift: setup, as D and SI pins"
  foreach {title delay scene from to keep against} $kinds {
    set kept [worst_path $delay $scene $from $to $keep]
    if {[llength $kept] == 0} {
      puts [format "hold_shift: %-46s none" $title]
      continue
    }
    lassign [lindex $kept 0] slack start end
    set goal [expr {$delay == "min" ? 5.0 : 25.0}]
    set scale [expr {$delay == "min" ? 1.0 : 2.0}]
    set counts ""
    if {$against != ""} {
      foreach pins {D SI} {
        set row {}
        foreach move {0 10 20 30 40 50} {
          lappend row [llength [lmap item $kept {expr {[lindex $item 0] - $move * $scale < $goal
            && ([string match */SI [lindex $item 2]] == ($pins == "SI")) ? 1 : [continue]}}]]
        }
        append counts " $pins [join $row /]"
      }
      set counts "([dict get {splat "splat generators later" held "held splat earlier"} $against]:$counts)"
    }
    puts [format "hold_shift: %-44s %8.2f ps %4d ends %s" $title $slack [llength $kept] $counts]
    puts "hold_shift:     $start to $end"
  }
}
