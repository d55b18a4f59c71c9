# Splat generator clock aim
source flow/scripts/settings.tcl
set_thread_count $thread_count
read_db $build_dir/6_1_cts_tree.odb
source flow/scripts/corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]

source flow/scripts/tree_constraints.tcl

# Set the aim
# Every path from a splat generator register into a held splat register must reach the route stage's hold
# margin, so that the route stage's repair adds no buffer there.
source flow/scripts/netlist_procs.tcl
set hold_aim $hold_margin
set delay_master [$db findMaster BUFx12_ASAP7_75t_L]
set splat_gate [$block findInst u_splat_clock_gate/gate_cell]
if {$splat_gate == "NULL"} {
  error "cts aim: no splat generator clock gate"
}

# Group the core clock's registers
set splat_registers [get_cells -hierarchical -filter "ref_name=~SDFH*" u_splat_view*]
set held_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~SDFH*" *u_bank/held_*] -filter "name==D"]
set splat_pins [get_pins -of_objects $splat_registers -filter "name==CLK"]
set other_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] && ![string match u_splat_view* $name]} {
    lappend other_pins $pin
  }
}
puts "Splat generator registers: [llength $splat_registers], held splat inputs: [llength $held_inputs],\
  other core clock registers: [llength $other_pins]"
if {[llength $splat_registers] == 0 || [llength $held_inputs] == 0} {
  error "cts aim: a register group is empty"
}

# Measure both groups
# With both corners loaded, a pin's latest arrival is the slow corner's and its earliest the fast corner's.
proc arrival_range {pins property} {
  set values [lmap pin $pins {get_property $pin $property}]
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [tcl::mathfunc::max {*}$values]]
}
proc splat_hold {} {
  set path [find_timing_paths -path_delay min -scenes fast -from $::splat_registers -to $::held_inputs]
  return [get_property $path slack]
}
proc report_aim {title} {
  estimate_parasitics -placement
  lassign [arrival_range $::splat_pins arrival_max_rise] splat_low splat_mean splat_high
  lassign [arrival_range $::other_pins arrival_max_rise] other_low other_mean other_high
  lassign [arrival_range $::splat_pins arrival_min_rise] fast_low fast_mean fast_high
  lassign [arrival_range $::other_pins arrival_min_rise] fast_other_low fast_other_mean fast_other_high
  set hold [splat_hold]
  puts [format "%s: splat generators %.1f to %.1f ps (mean %.1f) at SS and %.1f to %.1f ps at FF, other registers\
    %.1f to %.1f ps (mean %.1f) at SS and %.1f to %.1f ps at FF, splat generator to held splat hold %.1f ps at FF" \
    $title $splat_low $splat_high $splat_mean $fast_low $fast_high $other_low $other_high $other_mean \
    $fast_other_low $fast_other_high $hold]
  return [list $hold $splat_mean $other_mean $splat_high $other_high]
}

# Put clock buffers ahead of the splat generators' gate until the hold aim is met
# All 734 splat generator registers stand behind one gate, whose tree the tree builder balanced on its own.
# Each buffer makes them later by one stage at every corner. The registers may move no later than the latest
# other register at SS, so that the window's late end, and with it the insertion delay and the skew, stay put.
set stages {}
set aim [report_aim "Splat generator clock with no delay"]
while {[lindex $aim 0] < $hold_aim} {
  set clock_iterm [$splat_gate findITerm CLK]
  set input_net [$clock_iterm getNet]
  set index [llength $stages]
  set buffer [odb::dbInst_create $block $delay_master "clkbuf_splat_delay_$index"]
  set net [odb::dbNet_create $block "clknet_splat_delay_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  $clock_iterm disconnect
  $clock_iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$splat_gate getLocation]
  $buffer setPlacementStatus PLACED
  lappend stages [list $buffer $net $input_net]
  set aim [report_aim "Splat generator clock with [llength $stages] delay buffers"]
  lassign $aim hold splat_mean other_mean splat_high other_high
  if {$splat_high > $other_high} {
    # Take the last buffer out again
    lassign [lindex $stages end] buffer net input_net
    $clock_iterm disconnect
    $clock_iterm connect $input_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set stages [lrange $stages 0 end-1]
    set aim [report_aim "Splat generator clock back to [llength $stages] delay buffers, past the window"]
    break
  }
  if {[llength $stages] == 6} {
    break
  }
}

# Hang the held splat's late clones one net nearer the root until they meet the hold aim
# A clone whose registers still miss the aim from the splat generators takes its clock from the input net of the
# buffer that drives it, one stage earlier, as long as its registers stay at or after the earliest other register
# at SS, which keeps the skew window. The moves are made in rounds, because a clone that joins a net slows it.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc clone_pins {clone pin_name} {
  set pins {}
  foreach iterm [[[$clone findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK"} {
      lappend pins [get_pins "[[$iterm getInst] getName]/$pin_name"]
    }
  }
  return $pins
}
set held_clones {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_held_clock_gate/gate_cell* [$inst getName]]} {
    lappend held_clones $inst
  }
}
set other_floor [lindex [arrival_range $other_pins arrival_max_rise] 0]
set moves {}
for {set round 1} {$round <= 3} {incr round} {
  set moved {}
  foreach clone $held_clones {
    set path [find_timing_paths -path_delay min -scenes fast -from $splat_registers -to [clone_pins $clone D]]
    if {$path == "" || [get_property $path slack] >= $hold_aim} {
      continue
    }
    set clock_iterm [$clone findITerm CLK]
    set driver [clock_driver [$clock_iterm getNet]]
    if {$driver == "" || [llength [[[$driver findITerm A] getNet] getBTerms]] > 0} {
      continue
    }
    set from_net [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect [[$driver findITerm A] getNet]
    lappend moved [list $clone $from_net]
  }
  if {[llength $moved] == 0} {
    break
  }

  # Undo a move that takes a clone's registers ahead of the window
  estimate_parasitics -placement
  set kept 0
  foreach item $moved {
    lassign $item clone from_net
    set low [lindex [arrival_range [clone_pins $clone CLK] arrival_max_rise] 0]
    if {$low < $other_floor} {
      set clock_iterm [$clone findITerm CLK]
      $clock_iterm disconnect
      $clock_iterm connect $from_net
    } else {
      lappend moves [list [$clone getName] [$from_net getName]]
      incr kept
    }
  }
  puts "Held splat round $round: [llength $moved] clones under the aim moved one net up, $kept kept"
  if {$kept == 0} {
    break
  }
}

# Give the clones still under the aim the SL flavour
# The faster flavour keeps the gate's outline and makes its registers a few picoseconds earlier, a finer step than
# a net nearer the root.
set fast_clones 0
estimate_parasitics -placement
foreach clone $held_clones {
  set path [find_timing_paths -path_delay min -scenes fast -from $splat_registers -to [clone_pins $clone D]]
  if {$path == "" || [get_property $path slack] >= $hold_aim || ![string match *_L [[$clone getMaster] getName]]} {
    continue
  }
  swap_flavour $clone SL
  estimate_parasitics -placement
  set low [lindex [arrival_range [clone_pins $clone CLK] arrival_max_rise] 0]
  if {$low < $other_floor} {
    swap_flavour $clone L
  } else {
    incr fast_clones
  }
}
puts "Held splat clones given the SL flavour: $fast_clones"

# Give the R flavour to the splat generator leaves that launch the paths still under the aim
# The launching registers are SDFHx1 in R already, and a third buffer ahead of the gate would move every splat
# generator register a whole stage past the window's late end. The slower flavour of a leaf buffer keeps its
# outline and delays its own registers by 2 to 3 ps at SS. A leaf may take the window's late end 5 ps further,
# since run AZ kept 11.9 ps of skew margin at SS.
set late_end [expr {[lindex [arrival_range $other_pins arrival_max_rise] 2] + 5.0}]
set slow_leaves {}
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -from $splat_registers -to $held_inputs \
    -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_aim]
  set leaves [dict create]
  foreach path $paths {
    set launch [sta::sta_to_db_inst [[get_property [lindex [get_property $path points] 0] pin] instance]]
    set driver [clock_driver [[$launch findITerm CLK] getNet]]
    if {$driver != "" && [string match BUFx12*_L [[$driver getMaster] getName]]} {
      dict set leaves [$driver getName] $driver
    }
  }
  if {[dict size $leaves] == 0} {
    break
  }
  dict for {name driver} $leaves {
    swap_flavour $driver R
  }
  estimate_parasitics -placement
  if {[lindex [arrival_range $splat_pins arrival_max_rise] 2] > $late_end} {
    dict for {name driver} $leaves {
      swap_flavour $driver L
    }
    estimate_parasitics -placement
    break
  }
  lappend slow_leaves {*}[dict keys $leaves]
}
puts "Splat generator leaves given the R flavour: [llength $slow_leaves] ([join $slow_leaves {, }])"

# Remove the clone buffers left without a clone
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_gate_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {[llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "Held splat clones moved: [llength $moves], clone buffers removed: $removed"
set aim [report_aim "After the held splat moves"]

# Give the nets that now drive a delay buffer the trunk's rule
foreach item $stages {
  set input_net [lindex $item 2]
  set rule [$input_net getNonDefaultRule]
  if {$rule == "NULL" || [$rule getName] != "clock_trunk"} {
    assign_ndr -ndr clock_trunk -net [$input_net getName]
  }
}
puts [format "Splat generator clock: %d delay buffers, hold into the held splat %.1f ps at FF against an aim of %.1f ps" \
  [llength $stages] [lindex $aim 0] $hold_aim]

# Legalize the delay buffers
detailed_placement
check_placement -verbose
global_connect
report_aim "Splat generator clock after legalization"

# Write each flop's setup slack at SS for the scan order, which times FF alone
set channel [open $build_dir/6_2_flop_setup.txt w]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    puts $channel "[$inst getName] [get_property [sta::find_pin "[$inst getName]/QN"] slack_max]"
  }
}
close $channel

write_db $build_dir/6_2_cts_aim.odb
