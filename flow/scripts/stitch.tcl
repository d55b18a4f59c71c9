# Scan chain stitching
source flow/scripts/settings.tcl
set_thread_count $thread_count
read_db $build_dir/5_place.odb
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
source flow/scripts/netlist_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock port behind a clock pin, through the clock gates
proc clock_root {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Sort the scan flops of each clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch $root {
    core_clk {lappend core_flops $inst}
    apb_pclk_in {lappend apb_flops $inst}
    default {error "[$inst getName] is clocked from '$root'"}
  }
}
puts "Scan flops: [llength $core_flops] on core_clk, [llength $apb_flops] on apb_pclk"

# Order flops along a serpentine of horizontal strips
# The first strip runs from east to west and the next one back, so the serpentine is at the east edge, where
# the scan ports are, after every second strip.
set strip_height 2.16
proc strip_of {inst} {
  global strip_height
  return [expr {int([ord::dbu_to_microns [lindex [$inst getLocation] 1]] / $strip_height)}]
}

proc serpentine {flops} {
  set lowest [tcl::mathfunc::min {*}[lmap inst $flops {strip_of $inst}]]
  set keyed {}
  foreach inst $flops {
    set x [lindex [$inst getLocation] 0]
    set strip [strip_of $inst]
    set along [expr {($strip - $lowest) % 2 == 0 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order flops out to the west along the lower half and back along the upper half
# The APB flops lie along a band with one group far to the west, so a serpentine of horizontal strips would
# start or end the chain there. Columns of this width run north and south in turn.
proc out_and_back {flops} {
  global strip_height
  set heights [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 1}]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int([ord::dbu_to_microns $x] / $strip_height)}]
    if {$y < $middle} {
      lappend keyed [list 0 [expr {-$column}] [expr {$column % 2 == 0 ? $y : -$y}] $inst]
    } else {
      lappend keyed [list 1 $column [expr {$column % 2 == 0 ? -$y : $y}] $inst]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Follow each synchronizer's first stage by its own second stage
# A chain must never end on a first stage, and this way the first stage feeds only flops of its own
# synchronizer.
proc keep_synchronizers {flops} {
  set second_stages {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*_sync)/data_out} $name -> prefix]} {
      dict set second_stages $prefix $inst
    }
  }
  set ordered {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*_sync)/data_out} $name]} {
      continue
    }
    lappend ordered $inst
    if {[regexp {^(.*_sync)/first_stage} $name -> prefix] && [dict exists $second_stages $prefix]} {
      lappend ordered [dict get $second_stages $prefix]
      dict unset second_stages $prefix
    }
  }
  return [concat $ordered [dict values $second_stages]]
}

# Cut the core flops into seven chains at the east edge
# Each chain is cut where the serpentine returns to the east edge, at the turn nearest to an equal share, so
# that every chain starts and ends beside its scan ports and no scan wire crosses the block. The chains
# differ in length by up to about two strips of flops.
set core_order [keep_synchronizers [serpentine $core_flops]]
set core_chains 7
set total [llength $core_order]
set lowest [strip_of [lindex $core_order 0]]
set turns {}
for {set index 1} {$index < $total} {incr index} {
  set previous [lindex $core_order [expr {$index - 1}]]
  set previous_strip [strip_of $previous]
  if {($previous_strip - $lowest) % 2 == 1 && [strip_of [lindex $core_order $index]] > $previous_strip
      && ![regexp {_sync/first_stage} [$previous getName]]} {
    lappend turns $index
  }
}
set cuts {0}
for {set k 1} {$k < $core_chains} {incr k} {
  set share [expr {$k * $total / $core_chains}]
  set best ""
  foreach turn $turns {
    if {$turn > [lindex $cuts end] && ($best == "" || abs($turn - $share) < abs($best - $share))} {
      set best $turn
    }
  }
  if {$best == ""} {
    error "no east turn is left for chain $k"
  }
  lappend cuts $best
}
lappend cuts $total
set chains {}
for {set k 0} {$k < $core_chains} {incr k} {
  set first [lindex $cuts $k]
  set last [expr {[lindex $cuts [expr {$k + 1}]] - 1}]
  set chain [lrange $core_order $first $last]
  if {[regexp {_sync/first_stage} [[lindex $chain end] getName]]} {
    error "chain $k would end on a synchronizer's first stage"
  }
  lappend chains [list core_clk $chain]
}
lappend chains [list apb_pclk [keep_synchronizers [out_and_back $apb_flops]]]

# Place a buffer beside a port
proc port_buffer {name bterm} {
  global block db
  set master [$db findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain from scan_in through the flops to scan_out
# SDFH has only QN, so each flop shifts the complement of its state into the next one. A chain of n flops
# inverts n times between scan_in and scan_out.
set scan_out_tie ""
set report [open $build_dir/scan_chains.txt w]
set k 0
foreach item $chains {
  lassign $item clock flops
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]

  # Buffer scan_in into the first flop
  set input_buffer [port_buffer "scan_input_$k" $scan_in]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$input_buffer findITerm Y] connect $net

  # Chain the flops, each SI from the previous QN
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_shift_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }

  # Drive scan_out from the last flop through a buffer
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set out_net [$block findNet "scan_out\[$k\]"]
  if {$out_net == "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$k\]"]
  }
  $scan_out connect $out_net
  set output_buffer [port_buffer "scan_output_$k" $scan_out]
  [$output_buffer findITerm A] connect $net
  [$output_buffer findITerm Y] connect $out_net
  set scan_out_tie $tie_net

  # Record the chain in shift order
  set length [llength $flops]
  puts $report "chain $k clock $clock length $length inversions [expr {$length % 2}]"
  foreach inst $flops {
    puts $report [string map {\\ {}} [$inst getName]]
  }
  puts "Chain $k on $clock: $length flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr k
}
close $report

# Remove the tie that held the scan outputs low
if {$scan_out_tie != "NULL" && [llength [$scan_out_tie getBTerms]] == 0} {
  foreach iterm [$scan_out_tie getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$scan_out_tie getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$scan_out_tie getITerms]] == 0} {
    odb::dbNet_destroy $scan_out_tie
  }
}

# Check that no SI is left on its own D net
set loose 0
foreach inst [concat $core_flops $apb_flops] {
  if {[[$inst findITerm SI] getNet] == [[$inst findITerm D] getNet]} {
    incr loose
  }
}
if {$loose > 0} {
  error "$loose scan flops are not stitched"
}

# Split the large scan-enable leaves
# Placement buffers scan_en into leaves of up to 73 SE pins. The detailed router takes such a leaf far past
# its global-route length inside its cluster (run Y, 72 pins: under 266 ps estimated, 297.3 ps routed at SS),
# so each leaf is split by x into groups of at most 24 pins, each behind a copy of the leaf's buffer at the
# group's centre.
set leaf_pins 24
set split_leaves 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] <= $leaf_pins} {
    continue
  }

  # Give each group its own buffer and net
  set driver [net_driver $net]
  set master [expr {[string match {BUF*} [[$driver getMaster] getName]] ? [$driver getMaster] : [$db findMaster BUFx4f_ASAP7_75t_R]}]
  set groups [expr {([llength $sinks] + $leaf_pins - 1) / $leaf_pins}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  set sinks [lsort -integer -index 0 $sinks]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    incr split_leaves
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$split_leaves"]
    set leaf [odb::dbNet_create $block "scan_enable_leaf_$split_leaves"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $leaf
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "Scan-enable buffers added: $split_leaves"

# Buffer the long scan wires and legalize
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns

write_db $build_dir/5_2_stitch.odb
