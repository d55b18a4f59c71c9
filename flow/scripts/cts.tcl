# Clock tree
source flow/scripts/settings.tcl
set_thread_count $thread_count
read_db $build_dir/5_2_stitch.odb
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
source flow/scripts/macro_gates.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

# Feed each forward output from its input pin
# The forward outputs must lag apb_pclk_out, which is fed by one buffer from the apb_pclk_in pin. Each
# output buffer therefore takes its input pin's net ahead of the loaded input buffer, and an output that was
# a bare wire gets a buffer of its own, so that both paths have one buffer and the same wire.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set forward_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^apb_(psel|penable|pwrite|paddr|pwdata)_out} $name]} {
    continue
  }
  set in_name [string map {_out _in} $name]
  if {[regexp {^apb_psel_out\[(\d+)\]$} $name -> bit]} {
    set in_name "apb_psel_in\[[expr {($bit + 1) % 4}]\]"
  }
  set in_net [[$block findBTerm $in_name] getNet]
  set out_net [$bterm getNet]
  if {$out_net == $in_net} {
    $bterm disconnect
    # Name the buffer and net without brackets, which STA would read as a bit of a bus
    set plain [regsub -all {\[(\d+)\]} $name {_\1}]
    set out_net [odb::dbNet_create $block "${plain}_feed"]
    $bterm connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "feed_$plain"]
    [$buffer findITerm Y] connect $out_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [$box xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      $input disconnect
      $input connect $in_net
    }
  }
  incr forward_count
}
puts "Fed $forward_count forward outputs from their input pins"

# Take the register files' clock gates off the tree
# The tree builder would give the gates and the macros behind them a tree of their own with earlier arrivals
# than the flops. The clock pin of each gate is hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [[macro_clock_gate $inst $pin] findITerm CLK]
    lappend macro_clock_pins [list $iterm [$iterm getNet] [$inst getName]/$pin]
    $iterm disconnect
  }
}
puts "Took [llength $macro_clock_pins] register file clock gates off the tree"

# Split the bank engines' clock gates into clones of one leaf's load
# A bank engine gate drives up to 79 registers, and the RTL's ICGx1 into them gave 329 ps edges at SS. Each gate is
# cut into clones of at most 12 registers, about the mean load of the tree's leaves, and each clone stands at the
# centre of its registers. The clones take ICGx5, whose clock pin of 2.06 fF loads a trunk net less than half as
# much as the 5.56 fF of the DC gates, and which gives about 40 ps into 12 registers at SS. The held splat's clones
# take ICGx8DC, about 15 ps faster into that load, because the held splat must not arrive after the splat
# generators' registers, which launch into it with no logic between and arrive about 17 ps ahead of the mean.
# The tree is built with the gated registers on the free-running clock, so that it has leaves and trunk nets for
# them, and each clone takes its registers back once it is built. Built without them, the tree had a few trunk
# nets in each bank channel, and 20 clones on one net slowed it and its leaves by up to 47 ps.
set gate_load 12
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set held_gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]

# Cut a list of {iterm x y} into the given number of groups of nearly equal size, across the wider side first
proc split_sinks {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set low_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sinks]) * $low_parts / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
            [split_sinks [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

set bank_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && [regexp {u_bank/(select_copy.*\.)?u_(held|write|entry)_clock_gate/} [$inst getName]]} {
    lappend bank_gates $inst
  }
}
set leaf_gates {}
foreach gate $bank_gates {
  set clock_iterm [$gate findITerm CLK]
  set root_net [$clock_iterm getNet]
  $clock_iterm disconnect
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_sinks $sinks [expr {([llength $sinks] + $gate_load - 1) / $gate_load}]]
  set master [expr {[string match *u_held_clock_gate* [$gate getName]] ? $held_gate_master : $gate_master}]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
      set clone_net $gated_net
      $clone swapMaster $master
    } else {
      set clone [odb::dbInst_create $block $master "[$gate getName]_$index"]
      foreach pin {ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
    }
    set x_sum 0
    set y_sum 0
    set registers {}
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $root_net
      lappend registers $iterm
      incr x_sum [lindex $sink 1]
      incr y_sum [lindex $sink 2]
    }
    $clone setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $clone setPlacementStatus PLACED
    lappend leaf_gates [list $clone $clone_net $registers]
    incr index
  }
}
puts "Cut [llength $bank_gates] bank engine clock gates into [llength $leaf_gates] clones of at most $gate_load\
  registers, their registers on the tree until it is built"

# Legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Build the trees
# Clock wires are estimated on M5, where the trunk runs, in place of the platform's averaged clock value.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Feed apb_pclk_out from its input pin, outside the APB tree
# The tree builder takes the feedthrough buffer in as a load of its own tree, which would put the APB
# insertion delay on apb_pclk_out.
set clock_in [[$block findBTerm apb_pclk_in] getNet]
foreach iterm [[[$block findBTerm apb_pclk_out] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set input [[$iterm getInst] findITerm A]
    $input disconnect
    $input connect $clock_in
    puts "apb_pclk_out fed by [[$iterm getInst] getName] from [$clock_in getName]"
  }
}

# Find the leaf net of the nearest flop of a clock
proc nearest_clock_net {iterm root} {
  global block
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {![info exists ::leaf_root($clock)] || $::leaf_root($clock) != $root} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best == "" || $distance < $best_distance} {
      set best $clock
      set best_distance $distance
    }
  }
  return $best
}

# Find the driving clock buffer of a net
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Map each leaf net to the clock net that it was built from
proc trace_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [clock_driver $net]
    if {$driver == ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {![info exists leaf_root($clock)]} {
      set leaf_root($clock) [trace_root $clock]
    }
  }
}

# Hang the bank engines' gate clones on the register tree
# A clone takes the place of the leaf buffers that drove its registers, so it first joins the input net of the
# leaf buffer that drove most of them. It is another stage with another delay, though, and its clock pin loads
# its net 1.8 times as much as a leaf buffer's input, so it is then moved by arrival further below.
set hangings {}
foreach item $leaf_gates {
  lassign $item clone clone_net registers
  set leaf_count [dict create]
  foreach iterm $registers {
    dict incr leaf_count [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $clone_net
  }
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]]
  set candidates {}
  set net $leaf
  while {[llength [$net getBTerms]] == 0} {
    lappend candidates [$net getName]
    set driver [clock_driver $net]
    if {$driver == ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  [$clone findITerm CLK] connect [$block findNet [lindex $candidates [expr {min(1, [llength $candidates] - 1)}]]]
  lappend hangings [list $clone $candidates]
}

# Remove the tree buffers that drive nothing but the tree builder's dummy loads now
# A leaf left with only its dummy loads would still charge them at every edge (0.75 mW on run AV's tree).
set removed 0
set dummies 0
set removing 1
while {$removing} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![string match BUFx12* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output == "NULL" || [$output getSigType] != "CLOCK" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads {}
    set real_loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
        if {![string match clkload* [[$iterm getInst] getName]]} {
          incr real_loads
        }
      }
    }
    if {$real_loads == 0} {
      lappend dead [list $inst $output $loads]
    }
  }
  foreach item $dead {
    lassign $item inst output loads
    foreach load $loads {
      odb::dbInst_destroy $load
      incr dummies
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  set removing [llength $dead]
}
puts "Hung [llength $hangings] bank engine gate clones on the tree, removed $removed tree buffers left without\
  registers and their $dummies dummy loads"

# Give the clones on each trunk net buffers of their own
# A trunk net above the leaves drives about 14 leaf buffers, and up to 21 clones joined one, which doubled its load
# and made its leaves and clones up to 47 ps late. The clones of such a net are split into groups of at most six,
# each driven by a buffer like the net's own driver, from the same input net and at the centre of its clones.
set clones_per_buffer 6
set by_net [dict create]
foreach item $hangings {
  set clone [lindex $item 0]
  dict lappend by_net [[[$clone findITerm CLK] getNet] getName] $clone
}
set gate_buffers 0
dict for {name clones} $by_net {
  set driver [clock_driver [$block findNet $name]]
  if {$driver == "" || [llength $clones] < 2} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  set entries {}
  foreach clone $clones {
    lassign [$clone getLocation] x y
    lappend entries [list $clone $x $y]
  }
  foreach group [split_sinks $entries [expr {([llength $clones] + $clones_per_buffer - 1) / $clones_per_buffer}]] {
    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_leaf_gate_$gate_buffers"]
    set output [odb::dbNet_create $block "clknet_leaf_gate_$gate_buffers"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set x_sum 0
    set y_sum 0
    foreach entry $group {
      set clock_iterm [[lindex $entry 0] findITerm CLK]
      $clock_iterm disconnect
      $clock_iterm connect $output
      incr x_sum [lindex $entry 1]
      incr y_sum [lindex $entry 2]
    }
    $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr gate_buffers
  }
}
puts "Gave the clones $gate_buffers buffers of their own"

# List each clone's candidate nets from its own net up to the root's first buffer
set listed {}
foreach item $hangings {
  set clone [lindex $item 0]
  set candidates {}
  set net [[$clone findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    lappend candidates [$net getName]
    set driver [clock_driver $net]
    if {$driver == ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  lappend listed [list $clone $candidates]
}
set hangings $listed

# Time the registers behind one clone
proc gated_arrivals {clone} {
  set arrivals {}
  foreach iterm [[[$clone findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend arrivals [get_property [sta::find_pin "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
    }
  }
  return $arrivals
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  error "[$net getName] has no load"
}

# Split the core clock's register arrivals into the gated registers, the others and the splat generators'
proc gated_window {} {
  global hangings
  set gated {}
  set gated_pins [dict create]
  foreach item $hangings {
    foreach iterm [[[[lindex $item 0] findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set gated_pins [get_full_name [sta::find_pin "[[$iterm getInst] getName]/CLK"]] 1
      }
    }
    set gated [concat $gated [gated_arrivals [lindex $item 0]]]
  }
  set others {}
  set splat {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]] || [dict exists $gated_pins $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend others $arrival
    if {[string match u_splat_view* $name]} {
      lappend splat $arrival
    }
  }
  return [list $gated $others $splat]
}
# Move each clone to the net that brings its registers nearest the mean arrival
# The tree is timed, each clone's delay is read as the mean arrival of its registers less the arrival at its clock
# pin, and the clone moves to the net of its path to the root at which that delay brings its registers nearest the
# mean arrival of the other core clock registers, where that gains more than 5 ps. The held splat aims no later
# than the splat generators' registers, so that its hold is kept. The moves are made twice, because a clone that
# joins a net slows it. The arrivals are those of this stage's corner, SS, and the clock tree script reports
# every corner.
set_propagated_clock [get_clocks core_clk]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  lassign [gated_window] gated others splat
  set target [mean $others]
  set held_target [expr {min($target, [mean $splat])}]
  puts [format "Gate round %d: other registers %.1f to %.1f ps, mean %.1f ps, splat generators mean %.1f ps,\
    gated registers %.1f to %.1f ps" $round [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] \
    $target [mean $splat] [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated]]
  if {$round == 3} {
    break
  }
  set moved 0
  foreach item $hangings {
    lassign $item clone candidates
    set clock_iterm [$clone findITerm CLK]
    set clock_arrival [get_property [sta::find_pin "[$clone getName]/CLK"] arrival_max_rise]
    set delay [expr {[mean [gated_arrivals $clone]] - $clock_arrival}]
    set aim [expr {[string match *u_held_clock_gate* [$clone getName]] ? $held_target : $target}]
    set best [$clock_iterm getNet]
    set best_miss [expr {abs($clock_arrival + $delay - $aim) - 5.0}]
    foreach name $candidates {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        continue
      }
      set miss [expr {abs([net_arrival $net] + $delay - $aim)}]
      if {$miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
    }
    if {$best != [$clock_iterm getNet]} {
      $clock_iterm disconnect
      $clock_iterm connect $best
      incr moved
    }
  }
  puts "Gate round $round: $moved of [llength $hangings] clones moved"
}
foreach item $hangings {
  set clone [lindex $item 0]
  set arrivals [gated_arrivals $clone]
  puts [format "%s on %s, %d registers, %.1f to %.1f ps" [$clone getName] [[[$clone findITerm CLK] getNet] getName] \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Aim the register file clocks ahead of the registers
# A register file's read data comes 240 ps after its clock pin at SS and feeds the whole merge, while its
# inputs come straight from registers with time to spare. Each gate therefore takes its clock from the net,
# on the way from the root to the leaf of its nearest flop, that puts the macro pin closest to the mean
# register arrival less the lead. The lead keeps the spread of every clock pin within the 80 ps skew target.
# The routed register files lead by 3 to 23 ps more than aimed (run AI), and with a lead of 30 ps they set the
# early end of an 89.3 ps spread at SS (run AJ: register files from 232.1 ps, flops from 250 to 321.4 ps).
set macro_lead 15.0
set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement
set arrival_sum 0.0
set arrival_count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
    incr arrival_count
  }
}
set macro_target [expr {$arrival_sum / $arrival_count - $macro_lead}]
puts [format "Flop clock pins: %d, mean arrival %.1f ps, register file target %.1f ps" $arrival_count \
  [expr {$arrival_sum / $arrival_count}] $macro_target]

# Try each net from the leaf up to the root's first buffer
foreach item $macro_clock_pins {
  lassign $item iterm root_net macro_pin
  set leaf [nearest_clock_net $iterm [$root_net getName]]
  if {$leaf == ""} {
    error "no leaf of [$root_net getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set best ""
  set best_arrival 0.0
  set net $leaf
  while {[llength [$net getBTerms]] == 0} {
    $iterm connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $macro_pin] arrival_max_rise]
    $iterm disconnect
    if {$best == "" || abs($arrival - $macro_target) < abs($best_arrival - $macro_target)} {
      set best $net
      set best_arrival $arrival
    }
    set driver [clock_driver $net]
    if {$driver == ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  $iterm connect $best
  puts [format "%s on %s, %.1f ps" $macro_pin [$best getName] $best_arrival]
}

# Report the register file clocks with every gate hung
# A gate that joins a net after another was measured slows it a little, so the arrivals move late.
estimate_parasitics -placement
foreach item $macro_clock_pins {
  set macro_pin [lindex $item 2]
  puts [format "%s at %.1f ps" $macro_pin [get_property [get_pins $macro_pin] arrival_max_rise]]
}

# Give the trunk double spacing
# Every clock net that drives another clock buffer is trunk. The leaves keep the default rule. The width
# tables of M4 to M6 allow one, five or nine times the minimum width, so the trunk keeps the minimum width.
create_ndr -name clock_trunk -spacing {*2}
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUFx12* [[[$iterm getInst] getMaster] getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_count
      break
    }
  }
}
puts "Clock trunk: $trunk_count nets with double spacing"

# Legalize the tree
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_latency

write_db $build_dir/6_1_cts_tree.odb
