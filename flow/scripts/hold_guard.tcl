# Hold guard by path class

# Set the margins from the measured shift
# On run AZ's route, the extracted wires read hold at FF at most 9.0 ps worse than the global routes' estimate on
# the scan links and the D pins of free-running registers, and at most 11.7 ps worse into the gated bank engine
# registers, the register file inputs and the registers that take an input port. The repair margin is the first
# shift and the 5 ps goal. The second group's clock pins carry the 2.7 ps more as hold uncertainty while the
# repair runs, on top of the constraints' 8 ps, so that each class is repaired to its own shift and the goal.
set hold_margin 14.0
set guard_uncertainty 10.7

# Name the clock pins of the second group
proc hold_guard_names {} {
  set block [ord::get_db_block]
  set pins [dict create]

  # Registers behind the bank engines' gates
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [regexp {u_bank/(select_copy.*\.)?u_(held|write|entry)_clock_gate/} [$inst getName]]} {
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK"} {
          dict set pins "[[$iterm getInst] getName]/CLK" 1
        }
      }
    } elseif {[[$inst getMaster] isBlock]} {
      foreach pin {rclk wclk} {
        dict set pins "[$inst getName]/$pin" 1
      }
    }
  }

  # Registers that take an input port
  set ports {}
  foreach port [all_inputs] {
    if {![regexp {^(core_clk|apb_pclk_in|scan_en|test_mode)$} [get_full_name $port]]} {
      lappend ports $port
    }
  }
  foreach path [find_timing_paths -path_delay min -from $ports -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set pins "[$inst getName]/CLK" 1
    }
  }
  return [dict keys $pins]
}

# Find the clock pins of the second group
proc hold_guard_pins {} {
  set found {}
  foreach name [hold_guard_names] {
    set pin [sta::find_pin $name]
    if {$pin == "NULL" || $pin == ""} {
      error "hold guard: no pin $name"
    }
    lappend found $pin
  }
  return $found
}

# Raise or restore the hold uncertainty of the second group
proc hold_guard {on} {
  if {![info exists ::hold_guard_list]} {
    set ::hold_guard_list [hold_guard_pins]
    puts "Hold guard: [llength $::hold_guard_list] clock pins take $::guard_uncertainty ps of hold uncertainty\
      while hold is repaired to $::hold_margin ps"
  }
  set uncertainty [expr {$on ? $::guard_uncertainty : 8.0}]
  foreach pin $::hold_guard_list {
    set_clock_uncertainty -hold $uncertainty $pin
  }
}
