# Clock and feedthrough report at one corner
source flow/scripts/settings.tcl
set_thread_count 2
set database $::env(REPORT_DB)
set process $::env(REPORT_CORNER)
read_db $database
set block [ord::get_db_block]

# Read the corner's libraries
source flow/scripts/corner_libraries.tcl

# Load the wires, extracted or estimated
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
set_wire_rc -clock -layer M5
if {![info exists ::env(REPORT_SPEF)]} {
  estimate_parasitics -placement
}

# Measure the core clock at every register and register file clock pin
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pins {rclk wclk}
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set pins {CLK}
  } else {
    continue
  }
  foreach pin $pins {
    set sta_pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin"]
    if {$sta_pin == ""} {
      set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
    }
    set clocks [get_property $sta_pin clocks]
    if {[lsearch [get_name $clocks] core_clk] < 0} {
      continue
    }
    lappend arrivals [get_property $sta_pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set total 0.0
foreach value $arrivals {
  set total [expr {$total + $value}]
}
puts [format "Core clock at %s: %d pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $process \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {$total / [llength $arrivals]}] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
report_clock_latency

# Report the feedthrough window and the worst slack of each group
report_checks -path_group apb_pclk_fwd -path_delay max -format end -group_path_count 100
report_checks -path_group apb_pclk_fwd -path_delay min -format end -group_path_count 100
report_checks -from [get_ports apb_pclk_in] -to [get_ports apb_pclk_out] -unconstrained -path_delay max
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

# Report the worst slews on the scan nets
# The scan nets are the SI and SE pins of the scan flops, the SE pins of the clock gates and the pins of the
# port buffers at scan_in and scan_out.
set scan_pins {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_pins $name/SI $name/SE
  } elseif {[string match ICG* $master]} {
    lappend scan_pins $name/SE
  } elseif {[regexp {^scan_(input|output)_[0-9]+$} $name]} {
    lappend scan_pins $name/A
  }
}
foreach port [get_ports scan_out*] {
  lappend scan_pins [get_name $port]
}
set scan_slews {}
foreach name $scan_pins {
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    set pin [get_ports $name]
  }
  lappend scan_slews [list [get_property $pin slew_max] $name]
}
set scan_slews [lsort -real -decreasing -index 0 $scan_slews]
puts [format "Scan net slews at %s: %d pins, worst five:" $process [llength $scan_slews]]
foreach item [lrange $scan_slews 0 4] {
  puts [format "  %.1f ps  %s" {*}$item]
}

# Time the enables of the register files' clock gates
# Each gate's clock pin sees the edge ahead of the macro pin behind it, so the enable is timed at the gate.
set gate_enables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [string map {\\ {}} [[$iterm getInst] getName]]
        set macro_pin [get_pins "[string map {\\ {}} [$inst getName]]/$pin"]
        set gate_clock [get_property [get_pins $gate/CLK] arrival_max_rise]
        set macro_clock [get_property $macro_pin arrival_max_rise]
        set setup [get_property [get_pins $gate/ENA] slack_max]
        set hold [get_property [get_pins $gate/ENA] slack_min]
        puts [format "Gate %s (%s): clock %.1f ps at the gate, %.1f ps at %s, enable slack %.1f ps setup, %.1f ps hold" \
          $gate [[[$iterm getInst] getMaster] getName] $gate_clock $macro_clock $pin $setup $hold]
        lappend gate_enables [get_pins $gate/ENA]
      }
    }
  }
}
if {[llength $gate_enables] != 16} {
  error "expected 16 register file clock gates, found [llength $gate_enables]"
}
report_checks -to $gate_enables -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -to $gate_enables -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
