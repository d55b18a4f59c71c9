# Clock tree insertion, skew and slew
source [file join [file dirname [info script]] common.tcl]

set db [check_setting CHECK_DB build/flow/6_final.odb]
set spef [check_setting CHECK_SPEF build/signoff/viu/parasitics/CORNER.spef]
set sdc_pattern [check_setting CHECK_SDC constraints/viu_MODE.sdc]
set insertion_limit 350.0
set skew_limit 80.0
set feedthrough_limit 150.0

# Run every corner and mode from the first session
if {![info exists ::env(CHECK_CORNER)]} {
  puts "clock_tree: database $db, parasitics $spef, constraints $sdc_pattern"
  set sessions {}
  foreach corner [check_setting CHECK_CORNERS "SS TT FF"] {
    foreach mode [check_setting CHECK_MODES "func shift"] {
      lappend sessions "$corner $mode" \
        [list CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_DB=$db CHECK_SPEF=$spef CHECK_SDC=$sdc_pattern]
    }
  }
  run_sessions [info script] $sessions
  finish_checks
}

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set sdc [string map [list MODE $mode] $sdc_pattern]
require_file $db "database"
require_file $sdc "constraints"

# Read the design at the corner
puts "clock_tree: $corner corner, $mode mode"
read_db $db
read_corner_libraries $corner
read_corner_parasitics $corner $spef
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]

# Check that the clocks have a tree
# Without one, a port or its input buffer drives thousands of pins. A tree's widest net drives one cluster.
set tree_cells 0
set widest 0
foreach net [sta::find_all_clk_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      if {![$master isSequential] && ![$master isBlock]} {
        incr tree_cells
      }
    } else {
      incr loads
    }
  }
  if {$loads > $widest} {
    set widest $loads
    set widest_net [$net getName]
  }
}
set widest_limit 100
check_item "built tree" [expr {$tree_cells > 0 && $widest <= $widest_limit}] \
  "$tree_cells cells drive clock nets, the widest net $widest_net drives $widest pins, at most $widest_limit in a tree"

# Collect every register and register file clock pin
set sinks [all_registers -clock_pins]
set register_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    lappend sinks [sta::find_pin "[$inst getName]/wclk"]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr register_count
  }
}
set expected [expr {$register_count + 2 * $macro_count}]
check_item "clock pins found" [expr {[llength $sinks] == $expected && $macro_count > 0}] \
  "[llength $sinks] pins of $register_count registers and $macro_count register files (rclk, wclk)"

# Check that each register file clock pin has one gate of its own, on the free-running core clock
# A gate hung behind a bank engine gate would be closed at most of the port's edges.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set gate_faults {}
set gated_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set name "[$inst getName]/$pin"
    set gate [clock_driver [[$inst findITerm $pin] getNet]]
    if {$gate == "" || ![string match ICG* [[$gate getMaster] getName]]} {
      lappend gate_faults "$name has no clock gate"
      continue
    }
    set net [[$gate findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
      set driver [clock_driver $net]
      if {$driver == "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        lappend gate_faults "$name: gate [$gate getName] is clocked from [expr {$driver == "" ? "no driver" : [$driver getName]}]"
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] != "core_clk"} {
      lappend gate_faults "$name: gate [$gate getName] is clocked from port [[lindex [$net getBTerms] 0] getName]"
    }
    incr gated_pins
  }
}
check_item "register file gates on the free-running clock" [expr {[llength $gate_faults] == 0 && $gated_pins > 0}] \
  "$gated_pins register file clock pins, [llength $gate_faults] without a gate of their own on core_clk"
foreach fault [lrange $gate_faults 0 9] {
  puts "     $fault"
}

# Check that each bank engine gate takes the free-running core clock through buffers alone
# A gate behind another gate would pass only the edges that both let through.
set bank_faults {}
set bank_gates 0
set bank_registers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {u_bank/(select_copy.*\.)?u_(held|write|entry)_clock_gate/} [$inst getName]]} {
    continue
  }
  incr bank_gates
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend bank_registers [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [clock_driver $net]
    if {$driver == "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      lappend bank_faults "[$inst getName] is clocked from [expr {$driver == "" ? "no driver" : [$driver getName]}]"
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net == "NULL"} {
    lappend bank_faults "[$inst getName] has no clock"
  } elseif {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] != "core_clk"} {
    lappend bank_faults "[$inst getName] is clocked from port [[lindex [$net getBTerms] 0] getName]"
  }
}
check_item "bank engine gates on the free-running clock" [expr {[llength $bank_faults] == 0 && $bank_gates > 0}] \
  "$bank_gates gates with [llength $bank_registers] registers, [llength $bank_faults] behind another gate or off core_clk"
foreach fault [lrange $bank_faults 0 9] {
  puts "     $fault"
}

# Measure the core clock at every pin
# Insertion is the late arrival at the pin. Skew is the spread of the late arrivals, and the spread from
# the earliest early arrival, which counts the derates too, is printed beside it.
set late_max -1e30
set late_min 1e30
set early_min 1e30
set unclocked {}
set counted 0
foreach pin $sinks {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[lsearch -exact $clocks core_clk] < 0} {
    if {[lsearch -exact $clocks apb_pclk] < 0} {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  incr counted
  if {$late > $late_max} {
    set late_max $late
    set latest [get_full_name $pin]
  }
  if {$late < $late_min} {
    set late_min $late
    set earliest [get_full_name $pin]
  }
  set early_min [expr {min($early_min, $early)}]
}
check_item "every clock pin clocked" [expr {[llength $unclocked] == 0 && $counted > 0}] \
  "$counted pins on core_clk, [llength $unclocked] with no arrival"
foreach name [lrange $unclocked 0 9] {
  puts "     $name"
}

# Count the scan flops without a clock
# A constant on a clock gate's SE pin stops the clock in OpenSTA, so a mode whose constraints put one there
# would leave the gated scan flops untimed.
set scan_flops 0
set scan_unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    lappend scan_unclocked [$inst getName]
  }
}
check_item "scan flops clocked" [expr {[llength $scan_unclocked] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $scan_unclocked] with no clock arrival in $mode mode"
foreach name [lrange $scan_unclocked 0 9] {
  puts "     $name"
}
if {$counted > 0} {
  set gated_late {}
  foreach pin $bank_registers {
    lappend gated_late [get_property $pin arrival_max_rise]
  }
  if {[llength $gated_late] > 0} {
    puts [format "note: bank engine gated registers %.1f to %.1f ps (%d pins), all core_clk pins %.1f to %.1f ps" \
      [tcl::mathfunc::min {*}$gated_late] [tcl::mathfunc::max {*}$gated_late] [llength $gated_late] $late_min $late_max]
  }
  check_item "core_clk insertion" [expr {$late_max <= $insertion_limit}] \
    [format "%.1f ps at %s, limit %.0f ps" $late_max $latest $insertion_limit]
  check_item "core_clk skew" [expr {$late_max - $late_min <= $skew_limit}] \
    [format "%.1f ps, earliest %.1f ps at %s, limit %.0f ps (%.1f ps with the early derate)" \
       [expr {$late_max - $late_min}] $late_min $earliest $skew_limit [expr {$late_max - $early_min}]]
}

# Time the APB clock feedthrough at the slow corner
set clock_in [sta::get_port_pin [get_ports apb_pclk_in]]
set clock_out [sta::get_port_pin [get_ports apb_pclk_out]]
set feedthrough [expr {[get_property $clock_out arrival_max_rise] - [get_property $clock_in arrival_max_rise]}]
if {$corner == "SS"} {
  check_item "apb_pclk_in to apb_pclk_out" [expr {$feedthrough >= 0 && $feedthrough <= $feedthrough_limit}] \
    [format "%.1f ps rising, limit %.0f ps" $feedthrough $feedthrough_limit]
} else {
  puts [format "note: apb_pclk_in to apb_pclk_out %.1f ps rising, judged at SS only" $feedthrough]
}

# Find a clock-path transition limit in the constraints
# The limit must be a number on the line, so that it is judged as written.
set slew_limit ""
set channel [open $sdc]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} {
    continue
  }
  set value ""
  foreach word [lrange [regexp -inline -all {\S+} $line] 1 end] {
    if {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  if {$value == ""} {
    check_item "clock-path transition limit" 0 "cannot read the limit on $sdc line $line_number"
    continue
  }
  set slew_limit [expr {$slew_limit == "" ? $value : min($slew_limit, $value)}]
}
close $channel

# Read the slew at every pin of the clock tree
if {$slew_limit == ""} {
  puts "note: $sdc sets no clock-path transition limit, so clock-tree slews are not judged"
} else {
  set slews 0
  set over {}
  set worst 0.0
  foreach net [sta::find_all_clk_nets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [sta::get_port_pin [get_ports [$bterm getName]]]
    }
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        lappend over "[get_full_name $pin] has no slew"
        continue
      }
      incr slews
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
      }
    }
  }
  check_item "clock-tree slew" [expr {$slews > 0 && [llength $over] == 0}] \
    [format "%d pins, worst %.1f ps at %s, limit %s ps, %d over" $slews $worst \
       [expr {$slews > 0 ? $worst_pin : "none"}] $slew_limit [llength $over]]
  foreach line [lrange $over 0 9] {
    puts "     $line"
  }
}

finish_checks
