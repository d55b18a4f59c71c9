# Glaslyn-VIU scan control pins

# Find the pins that a scan control selects
# Walk from the port's net through buffers and delay cells to the leaf pins that it drives, descending into
# module instances in a hierarchical netlist. The SE pins of clock gates are left out, because OpenSTA passes
# no rising edge through an ICG whose SE is held at 1. Any other cell on the way is an error, so that the
# value is never set past an inversion.
proc control_select_pins {port_name} {
  set selects {}
  set nets [get_nets $port_name]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_hierarchical]} {
          lappend next [get_nets [get_full_name $pin]]
          continue
        }
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] == "SE"} {
          continue
        } elseif {[regexp {^(INV|TIE)} $master]} {
          error "control_select_pins: $port_name reaches [get_full_name $pin] on $master"
        } else {
          lappend selects $pin
        }
      }
    }
    set nets $next
  }
  return $selects
}
