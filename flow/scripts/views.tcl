# Parasitics and timing model of one corner and mode
source flow/scripts/settings.tcl
set_thread_count $thread_count
set process $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view $build_dir/viu_${mode}_$process.lib
read_db $build_dir/6_final.odb
source flow/scripts/corner_libraries.tcl

# Extract the routed wires in the functional session and time with them
# extract_parasitics alone leaves the timer without the wires, so they are read back from the SPEF. The
# shift session reads the functional session's SPEF.
if {$mode == "func"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_final_$process.spef
}
read_spef $build_dir/6_final_$process.spef

# Read the mode's constraints without driving cells, with the tree built
set ::clock_tree_built 1
set ::views_mode $mode
read_sdc constraints/viu_views.sdc
set_propagated_clock [all_clocks]

# Take the on-chip variation off, which the chip applies to the view itself
unset_timing_derate
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

# Write the timing model of this corner alone
# Only this corner's libraries are loaded, so the model's clock-to-output arcs are this corner's.
set_clock_latency -source 0 [all_clocks]

# Take the port loads off and reduce the wires again
# write_timing_model sets the port loads aside while it times the outputs, but the driver models reduced from
# the SPEF at the first timing keep them, so every output arc would count its load twice. The view gives each
# output the capacitance of its own wire, and the chip's timer adds its load to that.
set_load 0 [all_outputs]
read_spef $build_dir/6_final_$process.spef
write_timing_model -library_name viu_${mode}_$process -cell_name viu $view

# Time the clock feedthrough without clocks
# write_timing_model writes no combinational arc from a clock input, and it relates the arcs of a port that
# carries a generated clock to that port itself. A second model without clocks times apb_pclk_in to
# apb_pclk_out as a combinational arc, which then replaces the apb_pclk_out group of the first model.
delete_generated_clock [get_clocks apb_pclk_fwd]
delete_clock [all_clocks]
set unclocked_file $build_dir/viu_${mode}_${process}_unclocked.lib
write_timing_model -library_name viu_${mode}_$process -cell_name viu $unclocked_file

# Read both models as lines
set channel [open $view]
set model [split [read $channel] "\n"]
close $channel
set channel [open $unclocked_file]
set unclocked [split [read $channel] "\n"]
close $channel
file delete $unclocked_file

# Cut the apb_pclk_out group out of the second model
set group_start "    pin(\"apb_pclk_out\") \{"
set first [lsearch -exact $unclocked $group_start]
set last [lsearch -exact -start [expr {max($first, 0)}] $unclocked "    \}"]
set feedthrough [lrange $unclocked $first $last]
if {$first < 0 || [lsearch -exact $feedthrough {        related_pin : "apb_pclk_in";}] < 0
    || [lsearch -exact $feedthrough {        timing_type : combinational;}] < 0} {
  error "the model without clocks has no combinational arc from apb_pclk_in to apb_pclk_out"
}

# Copy its table template under a name of its own
regexp {\((\w+)\) \{} [lindex $feedthrough [lsearch -regexp $feedthrough {cell_rise\(}]] -> template
set template_first [lsearch -exact $unclocked "  lu_table_template($template) \{"]
set template_last [lsearch -exact -start $template_first $unclocked "  \}"]
set renaming [list "($template)" "(template_clock_feedthrough)"]
set template_lines [split [string map $renaming [join [lrange $unclocked $template_first $template_last] "\n"]] "\n"]
set feedthrough [split [string map $renaming [join $feedthrough "\n"]] "\n"]

# Put the group and the template into the first model
set first [lsearch -exact $model $group_start]
set last [lsearch -exact -start $first $model "    \}"]
set model [lreplace $model $first $last {*}$feedthrough]
set first [lsearch -regexp $model {^  lu_table_template\(}]
set model [linsert $model $first {*}$template_lines]
set channel [open $view w]
puts -nonewline $channel [join $model "\n"]
close $channel
puts "Replaced the apb_pclk_out group of $view with the arc from apb_pclk_in"

# Write the abstract once, from the typical functional session
# M7 belongs to the chip, so the abstract blocks it only at the landing pads of the supply via stacks, taken
# from a second abstract of the exact shapes. Every other layer that the block uses is blocked whole.
if {$process == "TT" && $mode == "func"} {
  # Keep both abstracts out of the DEF's folder, whose LEF files the GDS stream reads too
  set bloated_lef $build_dir/reports/viu_bloated.lef
  set shapes_lef $build_dir/reports/viu_shapes.lef
  write_abstract_lef -bloat_occupied_layers $bloated_lef
  write_abstract_lef $shapes_lef

  # Collect the M7 shapes of the exact abstract
  set pads {}
  set section ""
  set channel [open $shapes_lef]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(OBS|END)\s*$} $line -> word]} {
      set section [expr {$word == "OBS" ? "obs" : ""}]
      set layer ""
    } elseif {$section == "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$section == "obs" && $layer == "M7"} {
      lappend pads $line
    }
  }
  close $channel
  if {[llength $pads] == 0} {
    error "views: the exact abstract has no M7 shapes"
  }

  # Put them in place of the whole-layer M7 blockage
  set lines {}
  set section ""
  set replaced 0
  set channel [open $bloated_lef]
  foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    if {[regexp {^\s*(OBS|END)\s*$} $line -> word]} {
      set section [expr {$word == "OBS" ? "obs" : ""}]
      set layer ""
    } elseif {$section == "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer == "M7"} {
        lappend lines $line {*}$pads
        incr replaced
        continue
      }
    } elseif {$section == "obs" && $layer == "M7"} {
      continue
    }
    lappend lines $line
  }
  close $channel
  file delete $bloated_lef $shapes_lef
  if {$replaced != 1} {
    error "views: the bloated abstract has $replaced M7 blockages, expected one"
  }
  set channel [open $build_dir/viu.lef w]
  puts $channel [join $lines "\n"]
  close $channel
  puts "Abstract written with [llength $pads] M7 pads in place of the whole-layer M7 blockage"
}
