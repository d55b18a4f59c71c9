# Register file clock gates

# Find the clock gate that drives a register file's clock pin
proc macro_clock_gate {inst pin} {
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no clock gate drives [$inst getName]/$pin"
}
