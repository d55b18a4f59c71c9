# APB feedthrough drivers
# Every forward output must follow apb_pclk_out by 0 to 50 ps at every corner. The clock and each request
# bit therefore take the same path: a short input net at the north pin, one driver of the same cell under
# the pin, and one long net down to the south twin. A request bit has one delay cell more, which holds it
# behind the clock by the hold uncertainty and the on-chip variation of the shared path. The register
# inputs and the clock tree hang on the same short input nets, each behind one buffer of its own. The delay
# cell and the driver start in LVT, the middle flavour, and the window stage later picks each one's flavour
# from the extracted timing. The buffer sits in the top row, the delay cell in the next and the driver in the
# third, so that the input net and the long net can share the pin's M5 track one above the other.

source flow/scripts/netlist_procs.tcl
set feedthrough_driver BUFx6f_ASAP7_75t_L
set feedthrough_delay HB1xp67_ASAP7_75t_L
set feedthrough_branch BUFx2_ASAP7_75t_L
set feedthrough_clock_branch BUFx4f_ASAP7_75t_L

proc feedthrough_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "feedthrough: no cell $name"
  }
  return $master
}

proc feedthrough_new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# Put a cell under a north pin, a number of rows down
proc feedthrough_place {inst x row} {
  set block [ord::get_db_block]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set y [expr {[$core yMax] - ($row + 1) * $row_height}]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  dict set ::feedthrough_cells [$inst getName] $inst
}

# Rebuild one forward pair: input pin, optional delay cell, driver, output pin
proc feedthrough_pair {in_name out_name with_delay branch_cell} {
  global feedthrough_driver feedthrough_delay
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm $in_name]
  set out_bterm [$block findBTerm $out_name]
  set in_net [$in_bterm getNet]
  set out_net [$out_bterm getNet]
  set x [expr {([[$in_bterm getBBox] xMin] + [[$in_bterm getBBox] xMax]) / 2}]
  set driver [net_driver $out_net]
  set driver_input [lindex [$driver getITerms] 0]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set driver_input $iterm
    }
  }
  if {[[$driver_input getNet] getName] != [$in_net getName]} {
    error "feedthrough: the driver of $out_name is not fed by $in_name"
  }
  set safe [string map {[ _ ] _} $in_name]

  # Give the driver its cell and put it under the pin
  $driver swapMaster [feedthrough_master $feedthrough_driver]
  feedthrough_place $driver $x 2

  # Route the long net on the clock layers
  # The router keeps clock nets without register pins on the clock layers, so each long net is marked as a
  # clock and runs straight down on M5, on its pins' track.
  $out_net setSigType CLOCK

  # Hang the other loads behind one buffer of their own
  set others {}
  foreach iterm [$in_net getITerms] {
    if {[$iterm getInst] != $driver} {
      lappend others $iterm
    }
  }
  if {[llength $others] > 0} {
    set branch_net [feedthrough_new_net ${safe}_branch]
    set branch [odb::dbInst_create $block [feedthrough_master $branch_cell] ${safe}_branch_buffer]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $branch_net
    }
    [$branch findITerm A] connect $in_net
    [$branch findITerm Y] connect $branch_net
    feedthrough_place $branch $x 0
  }

  # Hold a request bit behind the clock by one delay cell
  if {$with_delay} {
    set delay_net [feedthrough_new_net ${safe}_delayed]
    set delay [odb::dbInst_create $block [feedthrough_master $feedthrough_delay] ${safe}_delay]
    $driver_input disconnect
    $driver_input connect $delay_net
    [$delay findITerm A] connect $in_net
    [$delay findITerm Y] connect $delay_net
    feedthrough_place $delay $x 1
  }
}

# Rebuild every forward pair
set feedthrough_cells {}
feedthrough_pair apb_pclk_in apb_pclk_out 0 $feedthrough_clock_branch
set block [ord::get_db_block]
foreach out_bterm [$block getBTerms] {
  set out_name [$out_bterm getName]
  if {![regexp {^apb_(psel|penable|pwrite|paddr|pwdata)_out(.*)$} $out_name -> field index]} {
    continue
  }
  set out_net [$out_bterm getNet]
  set driver [net_driver $out_net]
  set in_net NULL
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    }
  }
  set in_bterm [lindex [$in_net getBTerms] 0]
  if {$in_bterm == ""} {
    error "feedthrough: $out_name is not fed straight from an input pin"
  }
  feedthrough_pair [$in_bterm getName] $out_name 1 $feedthrough_branch
}
puts "Feedthroughs rebuilt with [dict size $feedthrough_cells] cells under the north pins"

# Find the north M5 pins and the M5 supply straps
set m5 [[ord::get_db_tech] findLayer M5]
set die [$block getDieArea]
set pin_x {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] >= [$die yMax] && [[[lindex [$bpin getBoxes] 0] getTechLayer] getName] == "M5"} {
      lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set pin_x [lsort -integer -unique $pin_x]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $m5} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# List the gaps between neighbouring pins that are kept free of other wires
# A pin whose track runs into a strap must leave it for the strap's length, so the gaps on either side of a
# strap stay open.
set feedthrough_gaps {}
set open 0
foreach left [lrange $pin_x 0 end-1] right [lrange $pin_x 1 end] {
  if {$right - $left > 8 * [$m5 getPitch]} {
    continue
  }
  set near_strap 0
  foreach strap $straps {
    lassign $strap strap_left strap_right
    if {$strap_right > $left - 2 * [$m5 getPitch] && $strap_left < $right + 2 * [$m5 getPitch]} {
      set near_strap 1
    }
  }
  if {$near_strap} {
    incr open
  } else {
    lappend feedthrough_gaps [list $left $right]
  }
}
puts "M5 kept free in [llength $feedthrough_gaps] gaps between APB pins, $open gaps left open beside straps"

# Block M5 in the kept gaps, for the global or the detailed router
# Each long wire keeps its own pin track, and the tracks between two neighbouring pins are blocked over the
# whole height, so that every long wire has the same neighbours and the same capacitance. The global router
# also loses the pin tracks, because it would otherwise hand them to crossing nets and move a long wire to M3
# to make room. A blockage is wide metal to the detailed router, which must then keep 72 nm from it, so it
# stands off each pin track by three wire widths beyond the wire's edge. Wider wires would do this with less
# area, but five times the minimum width left Rect Only markers on M5 that the router could not clear.
proc feedthrough_block_m5 {router} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set die [$block getDieArea]
  foreach obstruction $::feedthrough_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::feedthrough_obstructions {}
  set rows [[$block getGCellGrid] getGridY]
  foreach gap $::feedthrough_gaps {
    lassign $gap left right
    if {$router == "global"} {
      set box [list [expr {$left - [$m5 getPitch] / 2}] [lindex $rows 1] [expr {$right + [$m5 getPitch] / 2}] [lindex $rows end]]
    } else {
      set clearance [expr {[$m5 getWidth] / 2 + 3 * [$m5 getWidth]}]
      set box [list [expr {$left + $clearance}] [$die yMin] [expr {$right - $clearance}] [$die yMax]]
    }
    lappend ::feedthrough_obstructions [odb::dbObstruction_create $block $m5 {*}$box]
  }
}
set feedthrough_obstructions {}

# Guide each long wire straight down on M5 under its pin
# The global router leaves these nets off the blocked pin tracks too, so their guides are drawn here: every
# layer in the driver's row, M5 down the pin's column, and M4 and M5 at the south pin.
proc feedthrough_cell_span {lines value end} {
  set low [lindex $lines 0]
  set high $end
  foreach line $lines {
    if {$line <= $value} {
      set low $line
    } elseif {$high == $end} {
      set high $line
    }
  }
  return [list $low $high]
}
proc feedthrough_guide {net layer x_low y_low x_high y_high on_pin} {
  set rect [odb::Rect]
  $rect init $x_low $y_low $x_high $y_high
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set guide [odb::dbGuide_create $net $tech_layer $tech_layer $rect 0]
  $guide setIsConnectedToTerm $on_pin
}
proc feedthrough_draw_guides {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set columns [[$block getGCellGrid] getGridX]
  set rows [[$block getGCellGrid] getGridY]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^apb_((psel|penable|pwrite|paddr|pwdata)_out.*|pclk_out)$} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set driver_box ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_box [$iterm getBBox]
      }
    }
    lassign [feedthrough_cell_span $columns [[$bterm getBBox] xCenter] [$die xMax]] pin_low pin_high
    lassign [feedthrough_cell_span $columns [$driver_box xCenter] [$die xMax]] driver_low driver_high
    lassign [feedthrough_cell_span $rows [$driver_box yCenter] [$die yMax]] row_low row_high
    set x_low [expr {min($pin_low, $driver_low)}]
    set x_high [expr {max($pin_high, $driver_high)}]
    foreach layer {M1 M2 M3 M4 M5} {
      feedthrough_guide $net $layer $x_low $row_low $x_high $row_high 1
    }
    feedthrough_guide $net M5 $pin_low [lindex $rows 0] $pin_high $row_high 0
    feedthrough_guide $net M4 $pin_low [lindex $rows 0] $pin_high [lindex $rows 1] 1
    feedthrough_guide $net M5 $pin_low [lindex $rows 0] $pin_high [lindex $rows 1] 1
    incr count
  }
  puts "Guides drawn on M5 for $count long feedthrough wires"
}
