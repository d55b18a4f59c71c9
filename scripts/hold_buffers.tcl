# Hold buffer table by stage and path

# Stop with a message
proc fail {message} {
  puts "hold_buffers: FAIL: $message"
  exit 1
}

# Print progress
proc progress {message} {
  puts "hold_buffers: $message"
  flush stdout
}

# Take a setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Give the unit of an instance or pin name, the first level of its path
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[string first / $name] < 0} {
    return top
  }
  return [lindex [split $name /] 0]
}

# Add a line to the summary
proc add_line {{text ""}} {
  lappend ::summary $text
}

# Add a table to the summary
# A row that is a single dash draws a rule. The first columns named by left are aligned left.
proc add_table {header rows {left 1}} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    if {$row eq "-"} {
      continue
    }
    set index 0
    foreach cell $row {
      if {[string length $cell] > [lindex $widths $index]} {
        lset widths $index [string length $cell]
      }
      incr index
    }
  }
  set rule [string repeat - [expr {[tcl::mathop::+ {*}$widths] + 2 * ([llength $widths] - 1)}]]
  foreach row [linsert $rows 0 $header -] {
    if {$row eq "-"} {
      add_line $rule
      continue
    }
    set cells {}
    set index 0
    foreach cell $row {
      set width [lindex $widths $index]
      lappend cells [format [expr {$index < $left ? "%-${width}s" : "%${width}s"}] $cell]
      incr index
    }
    add_line [string trimright [join $cells "  "]]
  }
  add_line
}

# Give the clock net of a clock pin and the cell that drives it
proc clock_net {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return [list - -]
  }
  set driver -
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  return [list [string map {\\ {}} [$net getName]] $driver]
}

# Format a figure in ps, or a dash
proc ps {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

# Describe a group of links by its buffers and its slack without them
proc link_cells {members} {
  set buffers 0
  set without {}
  set failing 0
  foreach member $members {
    lassign $member number slack
    incr buffers $number
    lappend without $slack
    if {$slack < 0.0} {
      incr failing
    }
  }
  set without [lsort -real $without]
  return [list [llength $members] $buffers [ps [lindex $without [expr {[llength $without] / 2}]]] $failing]
}

# Take the inputs
set db_path [setting HOLD_DB ""]
set spef_path [setting HOLD_SPEF ""]
set stage_files [setting HOLD_STAGES ""]
set new_stage [setting HOLD_STAGE new]
set out_dir [setting HOLD_OUT build/hold/[file rootname [file tail $db_path]]]
set names_only [setting HOLD_NAMES_ONLY 0]
set power_path [setting HOLD_POWER ""]
set activity_path [setting HOLD_ACTIVITY ""]
if {$db_path eq ""} {
  fail "HOLD_DB names no database"
}
foreach path [list $db_path $spef_path $power_path $activity_path] {
  if {$path ne "" && ![file isfile $path]} {
    fail "$path is missing"
  }
}
if {[llength $stage_files] % 2 != 0} {
  fail "HOLD_STAGES must hold pairs of a stage name and a name file: $stage_files"
}
foreach {stage path} $stage_files {
  if {![file isfile $path]} {
    fail "the name file $path of stage $stage is missing"
  }
}
file mkdir $out_dir
foreach name {names.txt buffers.tsv summary.txt} {
  file delete -force [file join $out_dir $name]
}

# Read the database
source flow/scripts/settings.tcl
set_thread_count 4
progress "reading $db_path"
read_db $db_path
set block [ord::get_db_block]

# Find the hold buffers by their leaf name
set buffers {}
set masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} [lindex [split $name /] end]]} {
    continue
  }
  set output ""
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  if {$output eq "" || $input eq "" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    fail "hold buffer $name is not connected on both sides"
  }
  set db_inst($name) $inst
  set out_iterm($name) $output
  set in_iterm($name) $input
  dict incr masters [[$inst getMaster] getName]
  lappend buffers $name
}
if {[llength $buffers] == 0} {
  fail "$db_path holds no hold buffer (no instance whose leaf name is hold<N>)"
}
set buffers [lsort -dictionary $buffers]
set top_count [llength [lsearch -all -inline -not $buffers */*]]
progress "[llength $buffers] hold buffers, $top_count in the top module and [expr {[llength $buffers] - $top_count}] inside\
  submodules, cells: $masters"

# Write the name file of this database
set channel [open [file join $out_dir names.txt] w]
foreach name $buffers {
  puts $channel "$name\t[[$db_inst($name) getMaster] getName]"
}
close $channel
progress "wrote [file join $out_dir names.txt]"
if {$names_only} {
  progress done
  exit 0
}

# Attribute each buffer to the first stage whose name file lists it
set trace {}
foreach {stage path} $stage_files {
  set channel [open $path]
  set line_number 0
  set listed 0
  set absent 0
  set resized 0
  while {[gets $channel text] >= 0} {
    incr line_number
    set fields [split $text \t]
    if {[llength $fields] != 2 || ![regexp {^hold[0-9]+$} [lindex [split [lindex $fields 0] /] end]]} {
      fail "$path line $line_number is not a hold buffer name and its cell: $text"
    }
    lassign $fields name master
    incr listed
    if {![info exists db_inst($name)]} {
      incr absent
      continue
    }
    if {[[$db_inst($name) getMaster] getName] ne $master} {
      incr resized
    }
    if {![info exists stage_of($name)]} {
      set stage_of($name) $stage
    }
  }
  close $channel
  if {$listed == 0} {
    fail "the name file $path of stage $stage lists no hold buffer"
  }
  lappend trace [list $stage $path $listed [expr {$listed - $absent}] $absent $resized]
  progress "stage $stage: $listed listed in $path, [expr {$listed - $absent}] present, $absent absent, $resized on another cell"
}
set stages [lmap item $trace {lindex $item 0}]
lappend stages $new_stage
foreach name $buffers {
  if {![info exists stage_of($name)]} {
    set stage_of($name) $new_stage
  }
}

# Group the buffers into chains of buffers in series
foreach name $buffers {
  set net_driver([[$out_iterm($name) getNet] getId]) $name
}
foreach name $buffers {
  set input_net [[$in_iterm($name) getNet] getId]
  set parent($name) [expr {[info exists net_driver($input_net)] ? $net_driver($input_net) : ""}]
}
foreach name $buffers {
  set head $name
  set depth 1
  while {$parent($head) ne ""} {
    set head $parent($head)
    incr depth
    if {$depth > [llength $buffers]} {
      fail "hold buffer $name is on a loop of hold buffers"
    }
  }
  set chain_of($name) $head
  set position($name) $depth
  dict incr chain_size $head
}

# Read the power of each buffer from the sign-off power table
set have_power 0
if {$power_path ne ""} {
  progress "reading the power table $power_path"
  set channel [open $power_path]
  if {[gets $channel header] < 0 || $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$power_path does not begin with the header of a power table"
  }
  while {[gets $channel text] >= 0} {
    set fields [split $text \t]
    if {[regexp {^hold[0-9]+$} [lindex [split [lindex $fields 0] /] end]]} {
      set figures [lrange $fields 2 5]
      if {[llength $fields] != 6 || [llength [lsearch -all -not -regexp $figures {^[-+0-9.eE]+$}]] > 0} {
        fail "$power_path has a line that can't be parsed: $text"
      }
      set table_power([lindex $fields 0]) $figures
    }
  }
  close $channel
  foreach name $buffers {
    set plain [string map {\\ {}} $name]
    if {![info exists table_power($plain)]} {
      fail "$power_path has no power for hold buffer $plain"
    }
    lassign $table_power($plain) internal($name) switching($name) leakage($name) power($name)
  }
  if {[array size table_power] != [llength $buffers]} {
    fail "$power_path holds [array size table_power] hold buffers and $db_path [llength $buffers]"
  }
  set have_power 1
}

# Read the workload activity at each buffer input and each launching register output
# The activity file gives transitions per second and a duty for each pin, named with dots for the path dividers.
set have_activity 0
if {$activity_path ne ""} {
  progress "reading the activity $activity_path"
  set channel [open $activity_path]
  while {[gets $channel text] >= 0} {
    if {[regexp {^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$} $text -> quoted density duty]} {
      set activity([subst -nocommands -novariables $quoted]) $density
    }
  }
  close $channel
  if {![info exists activity(core_clk)] || $activity(core_clk) <= 0.0} {
    fail "$activity_path gives no transitions for core_clk"
  }
  set cycle_rate [expr {$activity(core_clk) / 2.0}]
  foreach name $buffers {
    set pin "[string map {\\ {} / .} $name].[[$in_iterm($name) getMTerm] getName]"
    if {![info exists activity($pin)]} {
      fail "$activity_path has no entry for $pin"
    }
    set toggles($name) [expr {$activity($pin) / $cycle_rate}]
  }
  set have_activity 1
}

# Read the fast corner's libraries
set process FF
source flow/scripts/corner_libraries.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Load the wires before the constraints, whose port budgets take the mean register arrival when read
if {$spef_path ne ""} {
  progress "reading $spef_path"
  read_spef $spef_path
  set wires "extracted ([file tail $spef_path])"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
set_wire_rc -clock -layer M5
if {$spef_path eq ""} {
  estimate_parasitics -placement
}
suppress_message STA 1010
progress "timing at FF with the tree propagated and the wires $wires"

# Check that every net at a hold buffer has its extracted wires
if {$spef_path ne ""} {
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated_count 0
  foreach text [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) unannotated drivers} $text -> unannotated_count]} {
      continue
    }
    if {[regexp {^\s*(\S+)} $text -> pin_name]} {
      set unannotated([string map {\\ {}} $pin_name]) 1
    }
  }
  foreach name $buffers {
    foreach iterm [list $in_iterm($name) $out_iterm($name)] {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set pin_name [string map {\\ {}} "[[$other getInst] getName]/[[$other getMTerm] getName]"]
          if {[info exists unannotated($pin_name)]} {
            fail "the net of $pin_name at hold buffer $name has no wires in $spef_path"
          }
        }
      }
    }
  }
  progress "$unannotated_count drivers without extracted wires, none of them at a hold buffer"
}
report_worst_slack -min

# Find the worst hold path through each buffer
set count 0
foreach name $buffers {
  incr count
  if {$count % 500 == 0} {
    progress "$count of [llength $buffers] buffers traced"
  }
  set output_pin [get_pins "$name/[[$out_iterm($name) getMTerm] getName]"]
  set ends [find_timing_paths -through $output_pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    set row($name) [list unconstrained - - - - - - - "" "" "" - - - - -]
    continue
  }

  # Copy the worst path out before any further query frees it
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  set slack [get_property $worst slack]
  set path_points [get_property $worst points]
  set points [lmap point $path_points {get_property $point pin}]
  set arrivals [lmap point $path_points {get_property $point arrival}]
  set capture_clock_pin ""
  set target_path [$worst target_clk_path]
  if {$target_path ne "NULL"} {
    set capture_clock_pin [$target_path pin]
  }

  # Describe the start
  set start_pin [lindex $points 0]
  set start [string map {\\ {}} [get_full_name $start_pin]]
  set launch_clock_pin ""
  if {[$start_pin is_top_level_port]} {
    set start_kind port
    set start_unit port
  } else {
    set start_inst [[sta::sta_to_db_pin $start_pin] getInst]
    set start_master [$start_inst getMaster]
    set start_unit [unit_of [$start_inst getName]]
    if {[$start_master isBlock]} {
      set start_kind macro
    } elseif {[$start_master isSequential] && ![string match ICG* [$start_master getName]]} {
      set start_kind register
    } else {
      set start_kind other
    }
    if {$start_kind in {register macro}} {
      set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $start_pin] -filter "is_clock"]
      if {$start_kind eq "macro"} {
        set clock_pins [get_pins -quiet "[$start_inst getName]/rclk"]
      }
      if {[llength $clock_pins] != 1} {
        fail "the launching register of $start has [llength $clock_pins] clock pins"
      }
      set launch_clock_pin [lindex $clock_pins 0]
    }
  }

  # Describe the end
  set end_pin [lindex $points end]
  set end_name [get_full_name $end_pin]
  set end_leaf ""
  if {[$end_pin is_top_level_port]} {
    set end_kind port
    set end_unit port
  } else {
    set end_iterm [sta::sta_to_db_pin $end_pin]
    set end_inst [$end_iterm getInst]
    set end_master [$end_inst getMaster]
    set end_unit [unit_of [$end_inst getName]]
    set end_leaf [lindex [split [$end_inst getName] /] end]
    set end_port [[$end_iterm getMTerm] getName]
    if {[$end_master isBlock]} {
      set end_kind macro
    } elseif {[string match ICG* [$end_master getName]]} {
      set end_kind "gate $end_port"
    } elseif {[$end_master isSequential]} {
      set end_kind "register $end_port"
    } else {
      set end_kind other
    }
  }

  # Add up the delay of the hold buffers on the path and count the other cells
  # A buffer's delay is taken from its input to the next pin, so that its output wire goes with it. The slack
  # less that delay is an estimate of the path without its buffers.
  set logic 0
  set buffer_delay 0.0
  for {set index 1} {$index < [llength $points] - 1} {incr index} {
    set pin [lindex $points $index]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {[regexp {^hold[0-9]+$} [lindex [split [get_full_name $pin] /] end-1]]} {
      set buffer_delay [expr {$buffer_delay + [lindex $arrivals $index+1] - [lindex $arrivals $index-1]}]
    } else {
      incr logic
    }
  }

  # Classify the path
  if {$start_kind eq "port"} {
    set class "input port"
  } elseif {$start_kind eq "register" && $end_kind eq "register SI"} {
    set class "scan link"
  } elseif {$start_kind eq "register" && $end_kind eq "register D"} {
    set class "register to register"
  } elseif {$end_kind eq "macro"} {
    set class "register file input"
  } elseif {[string match "gate *" $end_kind] && $end_kind ne "gate SE"} {
    set class "clock gate enable"
  } else {
    set class other
    dict incr other_kinds "$start_kind to $end_kind"
  }

  # Read the clock arrivals at both ends
  set launch_arrival ""
  set launch_net [list - -]
  if {$launch_clock_pin ne ""} {
    set launch_arrival [get_property $launch_clock_pin arrival_max_rise]
    set launch_net [clock_net $launch_clock_pin]
  }
  set capture_arrival ""
  set capture_net [list - -]
  if {$capture_clock_pin ne "" && ![$capture_clock_pin is_top_level_port]} {
    set capture_arrival [get_property $capture_clock_pin arrival_max_rise]
    set capture_net [clock_net $capture_clock_pin]
  }
  set row($name) [list $class $start $start_unit [string map {\\ {}} $end_name] $end_unit $slack \
    [lindex $launch_net 0] [lindex $capture_net 0] $launch_arrival $capture_arrival $end_leaf $start_kind $logic \
    [lindex $launch_net 1] [lindex $capture_net 1] $buffer_delay]
}
progress "[llength $buffers] buffers traced"

# Write one line per buffer
set channel [open [file join $out_dir buffers.tsv] w]
set columns {buffer stage chain chain_buffers position class start start_unit end end_unit logic_cells slack_ps
  buffer_delay_ps slack_without_ps launch_clock_net capture_clock_net launch_clock_driver capture_clock_driver
  launch_clock_ps capture_clock_ps}
if {$have_power} {
  lappend columns power_uw
}
if {$have_activity} {
  lappend columns toggles_per_cycle
}
puts $channel [join $columns \t]
foreach name $buffers {
  lassign $row($name) class start start_unit end end_unit slack launch_net capture_net launch_arrival capture_arrival \
    end_leaf start_kind logic launch_driver capture_driver buffer_delay
  set slack_fields {- - -}
  if {$slack ne "-"} {
    set slack_fields [list [format %.2f $slack] [format %.2f $buffer_delay] [format %.2f [expr {$slack - $buffer_delay}]]]
  }
  set fields [list [string map {\\ {}} $name] $stage_of($name) [string map {\\ {}} $chain_of($name)] \
    [dict get $chain_size $chain_of($name)] $position($name) $class $start $start_unit $end $end_unit $logic \
    {*}$slack_fields $launch_net $capture_net $launch_driver $capture_driver [ps $launch_arrival] [ps $capture_arrival]]
  if {$have_power} {
    lappend fields [format %.3f [expr {1e6 * $power($name)}]]
  }
  if {$have_activity} {
    lappend fields [format %.4f $toggles($name)]
  }
  puts $channel [join $fields \t]
}
close $channel
progress "wrote [file join $out_dir buffers.tsv]"

# Report the inputs
set summary {}
set classes {"scan link" "register to register" "register file input" "clock gate enable" "input port" other unconstrained}
add_line "Hold buffers of [file tail $db_path] at FF"
add_line "Written by scripts/hold_buffers.tcl from the files below."
add_line
add_line "Database: $db_path ([llength $buffers] hold buffers, $top_count of them in the top module)"
add_line "Wires: $wires"
add_line "Libraries: the FF views of flow/scripts/corner_libraries.tcl, constraints of flow/scripts/constraints.tcl"
foreach item $trace {
  lassign $item stage path listed present absent resized
  add_line "Stage $stage: $path, $listed listed, $present present, $absent absent, $resized on another cell"
}
add_line "Stage $new_stage: buffers in no name file"
if {$have_power} {
  add_line "Power: $power_path"
}
if {$have_activity} {
  add_line "Activity: $activity_path"
}
add_line

# Report the buffers by stage and class
set totals [dict create]
foreach name $buffers {
  set class [lindex $row($name) 0]
  dict incr totals "$stage_of($name),$class"
  dict incr totals "$stage_of($name),all"
  dict incr totals "all,$class"
  dict incr totals "all,all"
}
set table_rows {}
foreach stage [concat $stages - all] {
  if {$stage eq "-"} {
    lappend table_rows -
    continue
  }
  set cells [list $stage]
  foreach class [concat $classes all] {
    lappend cells [expr {[dict exists $totals "$stage,$class"] ? [dict get $totals "$stage,$class"] : 0}]
  }
  lappend table_rows $cells
}
add_line "Buffers by stage and class of their worst hold path"
add_line
add_table [concat Stage $classes Total] $table_rows
if {[info exists other_kinds]} {
  add_line "The other paths: [join [lmap {kind number} $other_kinds {format "%s %d" $kind $number}] {, }]"
  add_line
}

# Report the slack of each class, with and without the buffers on its paths
set table_rows {}
foreach class $classes {
  set values {}
  set without {}
  foreach name $buffers {
    if {[lindex $row($name) 0] eq $class && $class ne "unconstrained"} {
      lappend values [lindex $row($name) 5]
      lappend without [expr {[lindex $row($name) 5] - [lindex $row($name) 15]}]
    }
  }
  if {[llength $values] == 0} {
    continue
  }
  set values [lsort -real $values]
  set without [lsort -real $without]
  set middle [expr {[llength $values] / 2}]
  set failing 0
  set margin_only 0
  foreach value $without {
    if {$value < 0.0} {
      incr failing
    } elseif {$value < 10.0} {
      incr margin_only
    }
  }
  lappend table_rows [list $class [llength $values] [ps [lindex $values 0]] [ps [lindex $values $middle]] \
    [ps [lindex $values end]] [ps [lindex $without 0]] [ps [lindex $without $middle]] $failing $margin_only]
}
add_line "Worst hold slack through each buffer at FF (ps), and the same less the delay of the hold buffers on the path"
add_line
add_table {Class Buffers Least Median Greatest "Least without" "Median without" "Under 0 without" "0 to 10 without"} \
  $table_rows

# Report the chains
set lengths [dict create]
foreach head [dict keys $chain_size] {
  dict incr lengths [dict get $chain_size $head]
}
set table_rows [lmap length [lsort -integer [dict keys $lengths]] {
  list $length [dict get $lengths $length] [expr {$length * [dict get $lengths $length]}]
}]
add_line "Chains of buffers in series"
add_line
add_table {"Buffers in chain" Chains Buffers} $table_rows

# Report the launching and capturing units
set pairs [dict create]
foreach name $buffers {
  lassign $row($name) class start start_unit end end_unit
  dict incr pairs [list $start_unit $end_unit] 0
  dict incr pairs [list $start_unit $end_unit $class]
  dict incr pairs [list $start_unit $end_unit all]
}
set ranked {}
foreach key [dict keys $pairs] {
  if {[lindex $key 2] eq "all"} {
    lappend ranked [list [dict get $pairs $key] [lrange $key 0 1]]
  }
}
set table_rows {}
foreach item [lsort -integer -decreasing -index 0 $ranked] {
  lassign $item number pair
  set cells [concat $pair]
  foreach class $classes {
    set key [concat $pair [list $class]]
    lappend cells [expr {[dict exists $pairs $key] ? [dict get $pairs $key] : "-"}]
  }
  lappend table_rows [concat $cells $number]
}
add_line "Buffers by launching and capturing unit"
add_line
add_table [concat {"Launching unit" "Capturing unit"} $classes Total] $table_rows 2

# Count the buffers from a splat generator register into a held splat register
set splat_held [dict create]
set splat_held_power 0.0
foreach name $buffers {
  lassign $row($name) class start start_unit end end_unit slack launch_net capture_net launch_arrival capture_arrival \
    end_leaf start_kind
  if {$start_kind eq "register" && [string match u_splat_view* $start_unit]
      && [string match view*_bank*.u_bank $end_unit] && [string match held_* $end_leaf]} {
    dict incr splat_held "$stage_of($name),$class"
    dict incr splat_held all
    if {$have_power} {
      set splat_held_power [expr {$splat_held_power + $power($name)}]
    }
  }
}
set splat_total [expr {[dict exists $splat_held all] ? [dict get $splat_held all] : 0}]
set text "Buffers on paths from a splat generator register into a held splat register: $splat_total"
if {$have_power} {
  append text [format " (%.3f mW)" [expr {1e3 * $splat_held_power}]]
}
add_line $text
foreach key [lsort [dict keys $splat_held]] {
  if {$key ne "all"} {
    add_line "  [string map {, {, }} $key]: [dict get $splat_held $key]"
  }
}
add_line

# Compare the two clock nets of each scan link
# A link is one launching register and one scan input, and all the buffers whose worst path it is count for it.
# Its slack without buffers is the least over those buffers.
set link_buffers [dict create]
foreach name $buffers {
  lassign $row($name) class start start_unit end end_unit slack launch_net capture_net launch_arrival capture_arrival
  if {$class ne "scan link"} {
    continue
  }
  if {$launch_arrival eq "" || $capture_arrival eq ""} {
    fail "scan link buffer $name has no clock arrival at one of its registers"
  }
  set link [list $start $end]
  dict incr link_buffers $link
  set link_difference($link) [expr {$capture_arrival - $launch_arrival}]
  set link_group($link) [expr {$launch_net eq $capture_net ? "one net" : "two nets"}]
  set without [expr {$slack - [lindex $row($name) 15]}]
  if {![info exists link_without($link)] || $without < $link_without($link)} {
    set link_without($link) $without
  }
}
set groups [dict create]
set differences {}
foreach link [dict keys $link_buffers] {
  set keys [list $link_group($link)]
  if {$link_group($link) eq "two nets"} {
    lappend keys [expr {10 * int(floor($link_difference($link) / 10.0))}]
    lappend differences $link_difference($link)
  }
  foreach key $keys {
    dict lappend groups $key [list [dict get $link_buffers $link] $link_without($link)]
  }
}

add_line "Scan links with buffers, by the clock nets of their two registers"
add_line
set table_rows {}
foreach key {"one net" "two nets"} {
  if {[dict exists $groups $key]} {
    lappend table_rows [list $key {*}[link_cells [dict get $groups $key]]]
  } else {
    lappend table_rows [list $key 0 0 - 0]
  }
}
add_table {"Clock nets" Links Buffers "Median slack without" "Under 0 without"} $table_rows
if {[llength $differences] > 0} {
  set differences [lsort -real $differences]
  add_line [format "Capture less launch arrival on links across two nets: least %.1f ps, median %.1f ps, greatest %.1f ps" \
    [lindex $differences 0] [lindex $differences [expr {[llength $differences] / 2}]] [lindex $differences end]]
  add_line
  set bins [lsort -integer [lsearch -all -inline -not -glob [dict keys $groups] *net*]]
  set table_rows [lmap bin $bins {
    list "[format %+d $bin] to [format %+d [expr {$bin + 10}]]" {*}[link_cells [dict get $groups $bin]]
  }]
  add_table {"Capture less launch (ps)" Links Buffers "Median slack without" "Under 0 without"} $table_rows
}

# Report the power of each stage and class at the sign-off corner
if {$have_power} {
  set sums [dict create]
  foreach name $buffers {
    set class [lindex $row($name) 0]
    foreach key [list "$stage_of($name),$class" "$stage_of($name),all" "all,$class" all,all] {
      dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $power($name)}]
    }
  }
  set table_rows {}
  foreach stage [concat $stages - all] {
    if {$stage eq "-"} {
      lappend table_rows -
      continue
    }
    set cells [list $stage]
    foreach class [concat $classes all] {
      lappend cells [format %.3f [expr {[dict exists $sums "$stage,$class"] ? 1e3 * [dict get $sums "$stage,$class"] : 0.0}]]
    }
    lappend table_rows $cells
  }
  add_line "Workload power of the buffers by stage and class (mW), from the power table"
  add_line
  add_table [concat Stage $classes Total] $table_rows

  # Split each class's power into its parts
  # A buffer's switching power is the charging of its output net, whose wire and loads stay when the buffer goes.
  set table_rows {}
  set totals {0 0.0 0.0 0.0 0.0}
  foreach class $classes {
    set figures {0 0.0 0.0 0.0 0.0}
    foreach name $buffers {
      if {[lindex $row($name) 0] eq $class} {
        set figures [lmap sum $figures value [list 1 $internal($name) $switching($name) $leakage($name) $power($name)] {
          expr {$sum + $value}
        }]
      }
    }
    if {[lindex $figures 0] == 0} {
      continue
    }
    set totals [lmap sum $totals value $figures {expr {$sum + $value}}]
    lappend table_rows [list $class [lindex $figures 0] {*}[lmap value [lrange $figures 1 end] {format %.3f [expr {1e3 * $value}]}]]
  }
  lappend table_rows - [list total [lindex $totals 0] {*}[lmap value [lrange $totals 1 end] {format %.3f [expr {1e3 * $value}]}]]
  add_table {Class Buffers "Internal mW" "Switching mW" "Leakage mW" "Total mW"} $table_rows
}

# Report the activity of each class against that of its launching registers
if {$have_activity} {
  set table_rows {}
  foreach class $classes {
    set members 0
    set buffer_sum 0.0
    set launch_sum 0.0
    set launch_count 0
    foreach name $buffers {
      if {[lindex $row($name) 0] ne $class} {
        continue
      }
      incr members
      set buffer_sum [expr {$buffer_sum + $toggles($name)}]
      set start_pin [string map {/ .} [lindex $row($name) 1]]
      if {[info exists activity($start_pin)]} {
        set launch_sum [expr {$launch_sum + $activity($start_pin) / $cycle_rate}]
        incr launch_count
      }
    }
    if {$members == 0} {
      continue
    }
    set power_cell -
    if {$have_power} {
      set power_cell [format %.2f [expr {1e6 * [dict get $sums "all,$class"] / $members}]]
    }
    lappend table_rows [list $class $members [format %.3f [expr {$buffer_sum / $members}]] \
      [expr {$launch_count > 0 ? [format %.3f [expr {$launch_sum / $launch_count}]] : "-"}] $launch_count $power_cell]
  }
  add_line "Workload transitions per core_clk cycle at the buffer inputs and at the start points of their paths"
  add_line
  add_table {Class Buffers "Buffer input" "Start point" "Start points found" "uW per buffer"} $table_rows
}

# Write the summary
set channel [open [file join $out_dir summary.txt] w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
progress "wrote [file join $out_dir summary.txt]"
progress done
