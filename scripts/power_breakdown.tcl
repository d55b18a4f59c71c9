# Power breakdown on the workload

# Stop with a message
proc fail {message} {
  puts "power_breakdown: FAIL: $message"
  exit 1
}

# Print progress
proc progress {message} {
  puts "power_breakdown: $message"
  flush stdout
}

# Take a setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Format watts as milliwatts
proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# Add a line to the report
proc add_line {{text ""}} {
  lappend ::report $text
}

# Add a table to the report
# A row that is a single dash draws a rule. The first column is aligned left and the others right.
proc add_table {header rows} {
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
      lappend cells [format [expr {$index == 0 ? "%-${width}s" : "%${width}s"}] $cell]
      incr index
    }
    add_line [string trimright [join $cells "  "]]
  }
  add_line
}

# Look up the workload activity of a pin or port
proc entry {name} {
  if {![info exists ::activity($name)]} {
    fail "the activity file has no entry for $name"
  }
  return $::activity($name)
}

# Set the workload activity on every pin and input port, or on the clock network alone
# Off the clock network the transitions are set to zero and the duty is kept, so that the state-dependent
# power tables of a clock pin weigh the states as the workload holds them.
proc apply_activity {clock_only} {
  global activity clock_pin
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists activity($name)]} {
      continue
    }
    lassign $activity($name) density duty
    if {$clock_only && ![info exists clock_pin($name)]} {
      set density 0.0
    }
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    lassign $activity($name) density duty
    if {$clock_only && ![info exists clock_pin($name)]} {
      set density 0.0
    }
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}

# Find the internal power of every register
proc register_internal {} {
  global register_source db_inst
  set scene [sta::cmd_scene]
  set result [dict create]
  foreach name [array names register_source] {
    set inst [sta::find_instance [$db_inst($name) getName]]
    if {$inst eq "NULL"} {
      fail "the timer has no instance $name"
    }
    dict set result $name [lindex [sta::instance_power $inst $scene] 0]
  }
  return $result
}

# Take the inputs
set db_path [setting BREAKDOWN_DB build/flow/6_final.odb]
set spef_path [setting BREAKDOWN_SPEF build/flow/6_final_TT.spef]
set power_path [setting BREAKDOWN_POWER build/signoff/viu/power/instances.tsv]
set activity_path [setting BREAKDOWN_ACTIVITY build/signoff/viu/activity/activity.tcl]
set signoff_path [setting BREAKDOWN_SIGNOFF build/signoff/viu/report.json]
set out_path [setting BREAKDOWN_OUT build/checks/power_breakdown.txt]
set kit_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set macro_lib_path [file join [file dirname $power_path] macro0.lib]
foreach path [list $db_path $spef_path $power_path $activity_path $signoff_path $macro_lib_path] {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
}
file delete -force $out_path
set_thread_count 4
set report {}

# Read the sign-off figures
progress "reading the sign-off figures $signoff_path"
set channel [open $signoff_path]
set signoff_text [read $channel]
close $channel
foreach key {power_mw internal_power_mw switching_power_mw leakage_power_mw macro_power_mw clock_power_mw
  sequential_power_mw combinational_power_mw} {
  if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $signoff_text -> signoff($key)]} {
    fail "$signoff_path gives no $key"
  }
}
if {![regexp {"text": "([^"]* mW on the run [^"]*)"} $signoff_text -> signoff_run]} {
  fail "$signoff_path does not say which run the power figure is from"
}

# Read the power table
progress "reading the power table $power_path"
set channel [open $power_path]
if {[gets $channel header] < 0 || $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$power_path does not begin with the header of a power table"
}
set line_number 1
set table_sum {0.0 0.0 0.0 0.0}
while {[gets $channel text] >= 0} {
  incr line_number
  set fields [split $text \t]
  if {[llength $fields] != 6} {
    fail "$power_path line $line_number has [llength $fields] fields: $text"
  }
  set name [lindex $fields 0]
  set figures [lrange $fields 2 5]
  foreach value $figures {
    if {![string is double -strict $value]} {
      fail "$power_path line $line_number has no number in each power field: $text"
    }
  }
  if {[info exists table_power($name)]} {
    fail "$power_path line $line_number repeats instance $name"
  }
  set table_power($name) $figures
  set table_sum [lmap total $table_sum value $figures {expr {$total + $value}}]
}
close $channel
if {[array size table_power] == 0} {
  fail "$power_path holds no instance"
}

# Read the activity
# The file ends with the loop that applies its entries in the sign-off run. That loop is checked for its
# form and never run here.
progress "reading the activity $activity_path"
set channel [open $activity_path]
set line_number 0
set trailer ""
while {[gets $channel text] >= 0} {
  incr line_number
  if {$trailer ne "" || [string match "foreach *" $text]} {
    append trailer $text "\n"
    continue
  }
  if {![regexp {^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$} $text -> quoted density duty]
      || ![string is double -strict $density] || ![string is double -strict $duty]
      || $density < 0.0 || $duty < 0.0 || $duty > 1.0} {
    fail "$activity_path line $line_number can't be parsed: $text"
  }
  set name [subst -nocommands -novariables $quoted]
  if {[info exists activity($name)]} {
    fail "$activity_path line $line_number repeats $name"
  }
  set activity($name) [list $density $duty]
}
close $channel
if {[array size activity] == 0} {
  fail "$activity_path holds no activity entry"
}
if {$trailer ne "" && (![info complete $trailer] || ![string match "*set_power_pin_activity*" $trailer])} {
  fail "$activity_path ends in lines that are neither entries nor the loop that applies them"
}

# Read the design at the typical corner
progress "reading Liberty from $kit_dir and $macro_lib_path"
source $kit_dir/liberty_suppressions.tcl
set lib_count 0
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      fail "found [llength $files] TT Liberty files for $group $flavour"
    }
    read_liberty [lindex $files 0]
    incr lib_count
  }
}
read_liberty $macro_lib_path
progress "reading the database $db_path"
read_db $db_path
progress "reading the parasitics $spef_path"
read_spef $spef_path
sta::with_output_to_variable annotation {
  report_parasitic_annotation
}
foreach text [split $annotation "\n"] {
  if {[string match Found* $text]} {
    progress "parasitics: $text"
  }
}
set block [ord::get_db_block]

# Drive and load the ports as the block's budgets state
set_cmd_units -time ns -capacitance pF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 0.004 [all_outputs]
set_load 0.010 [get_ports m_axis_*]

# Match the table to the database
# Names are compared without escapes, as the table writes them. The unit is taken before the first
# unescaped slash, because a top-level tree buffer of a gated clock holds an escaped one.
progress "matching the table to the database"
foreach inst [$block getInsts] {
  set db_name [$inst getName]
  set name [string map {\\ {}} $db_name]
  if {[info exists db_inst($name)]} {
    fail "two instances of the database read as $name"
  }
  set db_inst($name) $inst
  if {[regexp {^((?:[^\\/]|\\.)*)/} $db_name -> prefix]} {
    set unit($name) [string map {\\ {}} $prefix]
  } else {
    set unit($name) top
  }
}
set missing {}
foreach name [array names table_power] {
  if {![info exists db_inst($name)]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] instances of the table are not in $db_path, for example [lrange [lsort $missing] 0 4]"
}
set extra {}
foreach name [array names db_inst] {
  if {![info exists table_power($name)]} {
    lappend extra $name
  }
}
if {[llength $extra] > 0} {
  fail "[llength $extra] instances of $db_path are not in the table, for example [lrange [lsort $extra] 0 4]"
}

# Sort the masters
# An integrated clock gate is sequential but has no register clock pin, which tells it from a flop or latch.
foreach name [array names db_inst] {
  set master [$db_inst($name) getMaster]
  set master_name [$master getName]
  if {[info exists master_kind($master_name)]} {
    continue
  }
  set cell [sta::find_liberty_cell $master_name]
  set clock_ports 0
  set register_clock_ports 0
  if {$cell ne "NULL"} {
    foreach port [get_lib_pins -of_objects $cell] {
      incr clock_ports [get_property $port is_clock]
      incr register_clock_ports [get_property $port is_register_clock]
    }
  }
  if {[$master isBlock]} {
    set master_kind($master_name) macro
  } elseif {[$master isSequential]} {
    if {$cell eq "NULL" || $clock_ports == 0} {
      fail "sequential master $master_name has no Liberty clock pin"
    }
    set master_kind($master_name) [expr {$register_clock_ports > 0 ? "register" : "gate"}]
  } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
    set master_kind($master_name) buffer
  } else {
    set master_kind($master_name) logic
  }
}

# Trace the clock networks from their ports
# Buffers and inverters pass the clock on, and a clock gate passes it gated. The tree's dummy loads are
# inverters without a load, so the trace ends there as at register and register file pins.
progress "tracing the clock networks"
set queue {}
foreach port {core_clk apb_pclk_in} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or unconnected"
  }
  set clock_pin($port) 1
  lappend queue [list [$bterm getNet] $port ""]
}
set other_sinks {}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net source gate
  if {[info exists traced([$net getId])]} {
    continue
  }
  set traced([$net getId]) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    set pin_name "[string map {/ .} $name].[[$iterm getMTerm] getName]"
    set clock_pin($pin_name) 1
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    set kind $master_kind($master_name)
    set clock_port 0
    if {$kind ne "logic"} {
      set port [[sta::find_liberty_cell $master_name] find_liberty_port [[$iterm getMTerm] getName]]
      set clock_port [get_property $port is_clock]
    }
    if {$kind eq "buffer"} {
      set tree($name) $source
      foreach other [$inst getITerms] {
        if {[$other getSigType] in {POWER GROUND}} {
          continue
        }
        set clock_pin([string map {/ .} $name].[[$other getMTerm] getName]) 1
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [list [$other getNet] $source $gate]
        }
      }
    } elseif {$kind eq "gate" && $clock_port} {
      set gate_source($name) $source
      set gate_registers($name) 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [list [$other getNet] $source $name]
        }
      }
    } elseif {$kind eq "register" && [get_property $port is_register_clock]} {
      set register_source($name) $source
      set register_gate($name) $gate
      if {$gate ne ""} {
        incr gate_registers($gate)
      }
    } elseif {$kind eq "macro" && $clock_port} {
      set macro_clock($pin_name) $source
    } else {
      lappend other_sinks $pin_name
    }
  }
}
foreach name [array names db_inst] {
  if {$master_kind([[$db_inst($name) getMaster] getName]) eq "register" && ![info exists register_source($name)]} {
    fail "register $name is not clocked from core_clk or apb_pclk_in through buffers and clock gates"
  }
}
set core_density [lindex [entry core_clk] 0]
set apb_density [lindex [entry apb_pclk_in] 0]
if {$core_density <= 0.0 || $apb_density <= 0.0} {
  fail "a clock port has no transitions in the activity file"
}
set clock_density(core_clk) $core_density
set clock_density(apb_pclk_in) $apb_density

# Check that every pin the timer uses has its activity
progress "checking the activity of every connected pin"
set missing {}
set pin_count 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} {
    continue
  }
  incr pin_count
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists activity($name)]} {
    lappend missing $name
  }
}
foreach port [all_inputs] {
  if {![info exists activity([get_full_name $port])]} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] pins or ports have no activity entry, for example [lrange $missing 0 4]"
}

# Sum the table by class and unit
set classes {"clock tree" "clock gates" "registers" "combinational"}
set macros {}
foreach name [array names table_power] {
  set kind $master_kind([[$db_inst($name) getMaster] getName])
  if {$kind eq "macro"} {
    lappend macros $name
    continue
  }
  if {[info exists tree($name)]} {
    set class "clock tree"
  } elseif {$kind eq "gate"} {
    set class "clock gates"
  } elseif {$kind eq "register"} {
    set class "registers"
  } else {
    set class "combinational"
  }
  foreach key [list "class,$class" "unit,$unit($name)" logic] {
    if {![info exists sum($key)]} {
      set sum($key) {0.0 0.0 0.0 0.0}
      set count($key) 0
    }
    set sum($key) [lmap total $sum($key) value $table_power($name) {expr {$total + $value}}]
    incr count($key)
  }
  set key "cell,$unit($name),$class"
  if {![info exists sum($key)]} {
    set sum($key) 0.0
  }
  set sum($key) [expr {$sum($key) + [lindex $table_power($name) 3]}]
}
set macros [lsort -dictionary $macros]
if {[llength $macros] == 0} {
  fail "$db_path holds no register file macro"
}
set sum(macros) {0.0 0.0 0.0 0.0}
foreach name $macros {
  set sum(macros) [lmap total $sum(macros) value $table_power($name) {expr {$total + $value}}]
}
set ranked {}
foreach key [array names sum "unit,*"] {
  lappend ranked [list [lindex $sum($key) 3] [string range $key 5 end]]
}
set units [lmap item [lsort -real -decreasing -index 0 $ranked] {lindex $item 1}]

# Compute power with the full workload activity
progress "applying the workload activity to every pin"
apply_activity 0
progress "computing power with the full activity"
set full_power [lrange [sta::design_power [sta::cmd_scene]] 0 3]
set full_registers [register_internal]
set difference [expr {100.0 * ([lindex $full_power 3] - [lindex $table_sum 3]) / [lindex $table_sum 3]}]
progress "OpenSTA total [mw [lindex $full_power 3]] mW, table total [mw [lindex $table_sum 3]] mW, [format %+.4f $difference] %"
if {abs($difference) > 1.0} {
  fail "the OpenSTA total [mw [lindex $full_power 3]] mW is more than 1 % from the table total [mw [lindex $table_sum 3]] mW"
}

# Compute power with the clock network alone
progress "applying the workload activity to the clock network alone"
apply_activity 1
progress "computing power with clock activity alone"
set clock_power [lrange [sta::design_power [sta::cmd_scene]] 0 3]
set clock_registers [register_internal]

# Report the inputs and the table total
progress "writing the report"
add_line "Power breakdown of viu on the sign-off workload"
add_line "Written by scripts/power_breakdown.tcl from the files below."
add_line
foreach {label text} [list \
  Database $db_path \
  Parasitics $spef_path \
  "Power table" "$power_path ([array size table_power] instances)" \
  Activity "$activity_path ([array size activity] entries)" \
  Liberty "$lib_count TT files of $kit_dir/lib/NLDM and $macro_lib_path" \
  "Sign-off figures" $signoff_path] {
  add_line [format "%-17s %s" "$label:" $text]
}
add_line
add_line "The power table is from the sign-off power run: $signoff_run."
add_line "core_clk runs at [format %.4e $core_density] transitions/s ([format %.1f [expr {2e12 / $core_density}]] ps) and apb_pclk_in at [format %.4e $apb_density] ([format %.1f [expr {2e12 / $apb_density}]] ps) in the workload."
add_line
add_line "Table total"
add_line
set extra_total [expr {$signoff(power_mw) - 1e3 * [lindex $table_sum 3]}]
set extra_macro [expr {$signoff(macro_power_mw) - 1e3 * [lindex $sum(macros) 3]}]
add_table {Figure "Table mW" "Sign-off mW"} [list \
  [list internal [mw [lindex $table_sum 0]] [format %.3f $signoff(internal_power_mw)]] \
  [list switching [mw [lindex $table_sum 1]] [format %.3f $signoff(switching_power_mw)]] \
  [list leakage [mw [lindex $table_sum 2]] [format %.3f $signoff(leakage_power_mw)]] \
  [list "register file macros" [mw [lindex $sum(macros) 3]] [format %.3f $signoff(macro_power_mw)]] \
  - \
  [list total [mw [lindex $table_sum 3]] [format %.3f $signoff(power_mw)]]]
add_line "The table's total is [mw [lindex $table_sum 3]] mW. The sign-off power_mw is [format %.3f $extra_total] mW higher, and its macro group is"
add_line "[format %.3f $extra_macro] mW higher than the table's [llength $macros] register files, [format %.3f [expr {$extra_macro / [llength $macros]}]] mW each. That is the fixed power per macro"
add_line "that the sign-off limits add beyond Liberty, and it is in no figure below."
add_line

# Report the register file ports
add_line "1. Register file ports"
add_line
add_line "The workload simulation has no delays, so ren_in and wen_in change only at clock edges and their duty"
add_line "is the fraction of cycles with a read and with a write. Power is from the table."
add_line
set rows {}
set views [lsort -unique [lmap name $macros {lindex [split $unit($name) _] 0}]]
foreach view $views {
  set means {0.0 0.0 0.0 0.0 0.0 0.0 0.0}
  set members 0
  foreach name $macros {
    if {[lindex [split $unit($name) _] 0] ne $view} {
      continue
    }
    set pin [string map {/ .} $name]
    set read_duty [lindex [entry $pin.ren_in] 1]
    set write_duty [lindex [entry $pin.wen_in] 1]
    lassign $table_power($name) internal switching leakage total
    set edges [expr {[lindex [entry $pin.rclk] 0] + [lindex [entry $pin.wclk] 0]}]
    if {$edges <= 0.0} {
      fail "register file $name has no clock transitions in the activity file"
    }
    set edge_energy [expr {1e12 * $internal / $edges}]
    set figures [list $read_duty $write_duty $internal $switching $leakage $total $edge_energy]
    lappend rows [list $name [format %.4f $read_duty] [format %.4f $write_duty] [mw $internal] [mw $switching] \
      [mw $leakage] [mw $total] [format %.3f $edge_energy]]
    set means [lmap mean $means value $figures {expr {$mean + $value}}]
    incr members
  }
  set means [lmap mean $means {expr {$mean / $members}}]
  lassign $means read_duty write_duty internal switching leakage total edge_energy
  lappend rows [list "$view mean" [format %.4f $read_duty] [format %.4f $write_duty] [mw $internal] [mw $switching] \
    [mw $leakage] [mw $total] [format %.3f $edge_energy]] -
}
add_table {Instance "ren_in duty" "wen_in duty" "Internal mW" "Switching mW" "Leakage mW" "Total mW" "Internal pJ per clock edge"} \
  [lrange $rows 0 end-1]
set rows {}
foreach name $macros {
  set row [list $name]
  foreach clock {rclk wclk} {
    lassign [entry [string map {/ .} $name].$clock] density duty
    lappend row [format %.4e $density] [format %.4f $duty] [format %.4f [expr {$density / $core_density}]]
  }
  lappend rows $row
}
add_line "Clock pins of the register files (transitions/s, duty, and transitions per core_clk transition):"
add_line
add_table {Instance "rclk /s" "rclk duty" "rclk ratio" "wclk /s" "wclk duty" "wclk ratio"} $rows

# Report the logic by class and unit
add_line "2. Logic power by class and unit"
add_line
add_line "Everything but the register files, from the table. Clock tree cells are the buffers and inverters on the"
add_line "clock networks traced from core_clk and apb_pclk_in, and the tree's dummy loads among them."
add_line
set rows {}
foreach class $classes {
  if {![info exists sum(class,$class)]} {
    set sum(class,$class) {0.0 0.0 0.0 0.0}
    set count(class,$class) 0
  }
  lappend rows [list $class $count(class,$class) {*}[lmap value $sum(class,$class) {mw $value}]]
}
lappend rows - [list logic $count(logic) {*}[lmap value $sum(logic) {mw $value}]]
lappend rows [list "register file macros" [llength $macros] {*}[lmap value $sum(macros) {mw $value}]]
set block_sum [lmap logic $sum(logic) macro $sum(macros) {expr {$logic + $macro}}]
lappend rows - [list "block (table total)" [expr {$count(logic) + [llength $macros]}] {*}[lmap value $block_sum {mw $value}]]
add_table {Class Cells "Internal mW" "Switching mW" "Leakage mW" "Total mW"} $rows
set clock_class [expr {[lindex $sum(class,clock tree) 3] + [lindex $sum(class,clock gates) 3]}]
add_line "The sign-off groups give clock [format %.3f $signoff(clock_power_mw)] mW (tree and gates here [mw $clock_class]),"
add_line "sequential [format %.3f $signoff(sequential_power_mw)] mW (registers [mw [lindex $sum(class,registers) 3]]) and combinational\
  [format %.3f $signoff(combinational_power_mw)] mW ([mw [lindex $sum(class,combinational) 3]])."
add_line
set rows {}
foreach name $units {
  lappend rows [list $name $count(unit,$name) {*}[lmap value $sum(unit,$name) {mw $value}]]
}
lappend rows - [list logic $count(logic) {*}[lmap value $sum(logic) {mw $value}]]
add_table {Unit Cells "Internal mW" "Switching mW" "Leakage mW" "Total mW"} $rows
set rows {}
foreach name $units {
  set row [list $name]
  foreach class $classes {
    if {[info exists sum(cell,$name,$class)]} {
      lappend row [mw $sum(cell,$name,$class)]
    } else {
      lappend row -
    }
  }
  lappend rows [lappend row [mw [lindex $sum(unit,$name) 3]]]
}
lappend rows - [list logic {*}[lmap class $classes {mw [lindex $sum(class,$class) 3]}] [mw [lindex $sum(logic) 3]]]
add_line "Total power of each unit by class (mW, with a dash where the unit has no cell of the class):"
add_line
add_table [list Unit {*}$classes Total] $rows

# Report the register clock pins
add_line "3. Register clock pins"
add_line
add_line "OpenSTA in this run read the $lib_count TT Liberty files, the register file view, the database and the"
add_line "parasitics above, with every input driven by BUFx2_ASAP7_75t_R and every output loaded with 4 fF (10 fF on"
add_line "m_axis_*), and no clocks defined, so every pin takes the activity set on it."
add_line
add_table {Activity "Internal mW" "Switching mW" "Leakage mW" "Total mW"} [list \
  [list "table (sign-off run)" {*}[lmap value $table_sum {mw $value}]] \
  [list "OpenSTA, full workload" {*}[lmap value $full_power {mw $value}]] \
  [list "OpenSTA, clock network alone" {*}[lmap value $clock_power {mw $value}]]]
add_line "With the full activity the OpenSTA total is [format %+.4f $difference] % from the table total, within the 1 % allowed."
add_line "In the second run only the clock ports, tree cells, clock gate CLK and GCLK pins, register clock pins and"
add_line "register file clock pins kept their transitions. The registers' internal power in that run is the part"
add_line "charged to their clock pins."
add_line
set rows {}
set totals {0 0.0 0.0 0.0}
foreach name [array names register_source] {
  set key $unit($name)
  if {![info exists register_sum($key)]} {
    set register_sum($key) {0 0.0 0.0 0.0}
  }
  set figures [list 1 [lindex $table_power($name) 0] [dict get $full_registers $name] [dict get $clock_registers $name]]
  set register_sum($key) [lmap total $register_sum($key) value $figures {expr {$total + $value}}]
  set totals [lmap total $totals value $figures {expr {$total + $value}}]
}
set ranked [lmap key [array names register_sum] {list [lindex $register_sum($key) 3] $key}]
set register_units [lmap item [lsort -real -decreasing -index 0 $ranked] {lindex $item 1}]
foreach name [concat $register_units total] {
  set figures [expr {$name eq "total" ? $totals : $register_sum($name)}]
  lassign $figures registers table_internal full_internal clock_internal
  if {$name eq "total"} {
    lappend rows -
  }
  lappend rows [list $name $registers [mw $table_internal] [mw $full_internal] [mw $clock_internal] \
    [format %.1f [expr {100.0 * $clock_internal / $full_internal}]]]
}
add_table {Unit Registers "Internal mW (table)" "Internal mW (OpenSTA)" "Clock pins mW" "Clock pin share %"} $rows
add_line "The share is the clock-pin power over the OpenSTA internal power with the full activity."
add_line

# Report the clock gating
add_line "4. Clock gating"
add_line
foreach source {core_clk apb_pclk_in} {
  set gating($source,free) 0
  set gating($source,gated) 0
}
foreach name [array names register_source] {
  incr gating($register_source($name),[expr {$register_gate($name) eq "" ? "free" : "gated"}])
}
set rows {}
foreach source {core_clk apb_pclk_in} {
  lappend rows [list $source [expr {$gating($source,free) + $gating($source,gated)}] $gating($source,free) $gating($source,gated)]
}
lappend rows - [list total [array size register_source] \
  [expr {[lindex $rows 0 2] + [lindex $rows 1 2]}] [expr {[lindex $rows 0 3] + [lindex $rows 1 3]}]]
add_table {Clock Registers "Free-running" "Behind a clock gate"} $rows
set rows {}
foreach name [lsort -dictionary [array names gate_source]] {
  set pin [string map {/ .} $name]
  set density [lindex [entry $pin.GCLK] 0]
  set source $gate_source($name)
  lappend rows [list $name $source $gate_registers($name) [format %.4e $density] \
    [format %.4f [expr {$density / $clock_density($source)}]]]
}
add_line "Each gate's registers are those whose clock pin is reached from its GCLK through buffers and inverters."
add_line "The passed fraction is the GCLK transitions over those of its clock, the fraction of clock edges let through."
add_line
add_table {"Clock gate" Clock Registers "GCLK /s" "Passed fraction"} $rows
add_line "Other pins on the clock networks, beyond tree cells, gates, register and register file clock pins: [llength $other_sinks]"
add_line
foreach name [array names register_source] {
  if {$register_gate($name) ne ""} {
    continue
  }
  set source $register_source($name)
  set key "$unit($name) $source"
  set toggles -1.0
  foreach iterm [$db_inst($name) getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set toggles [expr {[lindex [entry [string map {/ .} $name].[[$iterm getMTerm] getName]] 0] / ($clock_density($source) / 2.0)}]
      break
    }
  }
  if {$toggles < 0.0} {
    fail "free-running register $name has no connected output"
  }
  if {![info exists free_sum($key)]} {
    set free_sum($key) {0 0.0 0 0}
  }
  set figures [list 1 $toggles [expr {$toggles == 0.0}] [expr {$toggles < 0.1}]]
  set free_sum($key) [lmap total $free_sum($key) value $figures {expr {$total + $value}}]
}
set rows {}
set ranked [lmap key [array names free_sum] {list [lindex $free_sum($key) 0] $key}]
foreach key [lmap item [lsort -integer -decreasing -index 0 $ranked] {lindex $item 1}] {
  lassign $free_sum($key) registers toggles idle quiet
  lappend rows [list [lindex $key 0] [lindex $key 1] $registers [format %.4f [expr {$toggles / $registers}]] $idle $quiet]
}
add_line "Registers on free-running clocks by unit. Q toggles per cycle is the mean of their output transitions over"
add_line "the clock frequency. A flop's output changes at most once a cycle, so it is the fraction of cycles in which D"
add_line "differed from Q at the edge."
add_line
add_table {Unit Clock Registers "Q toggles per cycle" "Never toggling" "Toggling in under 10 % of cycles"} $rows

# Report what the method leaves out
add_line "Notes"
add_line
add_line "The activity comes from a simulation without cell delays, so glitch power is in no figure. The activity file"
add_line "gives each pin a transition rate and a duty only. It cannot show which cycles two signals are active together,"
add_line "so the state tables of a clock pin are weighed with independent duties of D, SE, SI and QN, and the cycles in"
add_line "which D differs from Q are known only through the transitions of Q. The register file's Liberty charges its"
add_line "internal power to every edge of rclk and wclk and almost nothing to a read or a write, so its power does not"
add_line "follow the read and write duties above."

# Write the report
file mkdir [file dirname $out_path]
set channel [open $out_path w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]
progress "wrote $out_path"
