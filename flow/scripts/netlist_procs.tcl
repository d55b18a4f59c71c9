# Netlist helpers

# Return the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

# Give a cell the same function in another threshold flavour
proc swap_flavour {inst flavour} {
  set name [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$flavour]
  $inst swapMaster [[ord::get_db] findMaster $name]
}
