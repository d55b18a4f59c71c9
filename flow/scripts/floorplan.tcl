# Floorplan
source flow/scripts/settings.tcl
set_thread_count $thread_count

# Read the technology, the cells and the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
source flow/scripts/libraries.tcl
read_verilog $build_dir/1_synth.v
link_design viu
set block [ord::get_db_block]

# Measure the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "Synthesized: %d cells, %.1f um2 of cells, %d macros, %.1f um2 of macros" \
  $cell_count $cell_area [llength $macros] $macro_area]

# Draw the frozen outline
set m $core_margin
set width $die_width
set height $die_height
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl
source flow/scripts/constraints.tcl

set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" $width $height \
  [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Map each register file to its view and bank
# The register file sits inside its bank engine, whose generate block carries the view and the bank.
set bank_macros [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {^(view(\d+)_bank\\?\[(\d+)\\?\]\.u_bank)/} $name -> engine view bank]} {
    error "cannot find the bank engine of $name"
  }
  puts "  $name: bank engine $engine, view $view, bank $bank"
  dict set bank_macros $view $bank $inst
}
if {[dict size $bank_macros] != 2 || [dict size [dict get $bank_macros 0]] != 4 || [dict size [dict get $bank_macros 1]] != 4} {
  error "expected four register files in each of two views"
}

# Place the register files in two rows of two facing pairs
# View 0 stands against the north core edge and view 1 against the south edge. Within a pair the west
# macro is mirrored so that both pin edges face the channel that holds their bank engines.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set pair_width [expr {2.0 * $macro_width + $channel_width}]
set row_width [expr {2.0 * $pair_width + $pair_gap}]
set row_west [expr {($width - $row_width) / 2.0}]
set row_east [expr {$row_west + $row_width}]
set macro_x [list \
  $row_west \
  [expr {$row_west + $macro_width + $channel_width}] \
  [expr {$row_west + $pair_width + $pair_gap}] \
  [expr {$row_west + $pair_width + $pair_gap + $macro_width + $channel_width}]]
set macro_y [list \
  [expr {floor(($core_ury - $macro_height) / 0.048) * 0.048}] \
  [expr {ceil($core_lly / 0.048) * 0.048}]]
foreach view {0 1} {
  foreach bank {0 1 2 3} {
    set inst [dict get $bank_macros $view $bank]
    set x [expr {round([lindex $macro_x $bank] / 0.054) * 0.054}]
    set y [lindex $macro_y $view]
    set orient [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "  %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
  }
}

# Keep standard cells a halo away from the macros
set halo [ord::microns_to_dbu $macro_halo]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Insert end caps and well taps, cutting the rows under the macros and their halos
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Place the pins
# West and east pins sit on M4, north and south pins on M5, each on a track of its layer. The pin
# placer's note for every pin moved off the die edge onto its track is left out.
suppress_message PPL 70
proc place_pin_group {names side centre pitch} {
  global width height
  set count [llength $names]
  set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set offset [expr {$start + $index * $pitch}]
    switch $side {
      west  {set layer M4; set x 0.0;     set y [expr {0.012 + round(($offset - 0.012) / 0.048) * 0.048}]}
      east  {set layer M4; set x $width;  set y [expr {0.012 + round(($offset - 0.012) / 0.048) * 0.048}]}
      north {set layer M5; set y $height; set x [expr {0.012 + round(($offset - 0.012) / 0.048) * 0.048}]}
      south {set layer M5; set y 0.0;     set x [expr {0.012 + round(($offset - 0.012) / 0.048) * 0.048}]}
    }
    set size [expr {$layer == "M4" ? {0.192 0.024} : {0.024 0.192}}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] == "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place the streams and the core clock on the west and east edges
place_pin_group [port_names core_clk] west [expr {$height / 2.0}] $side_pin_pitch
place_pin_group [port_names s0_axis_*] west [expr {$height * 0.75}] $side_pin_pitch
place_pin_group [port_names s1_axis_*] west [expr {$height * 0.25}] $side_pin_pitch
place_pin_group [port_names m_axis_*] east [expr {$height / 2.0}] $side_pin_pitch
place_pin_group [concat [port_names scan_en] [port_names test_mode] [port_names scan_in*] [port_names scan_out*]] \
  east [expr {$height * 0.25}] $side_pin_pitch

# Place the APB twins on the north and south edges at equal x
# A forward port enters north and leaves south, and a return port enters south and leaves north.
set north {}
set south {}
foreach name [port_names *_in*] {
  set twin [string map {_in _out} $name]
  if {![regexp {^(apb|frame)_} $name] || [$block findBTerm $twin] == "NULL"} {
    continue
  }
  if {[regexp {^apb_p(rdata|ready|slverr)_} $name]} {
    lappend north $twin
    lappend south $name
  } else {
    lappend north $name
    lappend south $twin
  }
}
set strip_width [expr {[llength $north] * $edge_pin_pitch}]
set strip_centre [expr {($row_east + $core_urx) / 2.0}]
if {$strip_width > $core_urx - $row_east} {
  error "the APB strip of $strip_width um does not fit east of the macro rows"
}
place_pin_group $north north $strip_centre $edge_pin_pitch
place_pin_group $south south $strip_centre $edge_pin_pitch

# Check that every pin is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place"
  }
}

write_db $build_dir/2_floorplan.odb
