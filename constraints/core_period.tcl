# Glaslyn-VIU core period

# Read the period of the speed grade
# design.json holds it once, for the bench, synthesis, both modes and the views. The constraints are read from
# the project's root.
package require json
set design_file [open design.json]
set design_clocks [dict get [json::json2dict [read $design_file]] clocks]
close $design_file
set core_period [expr {round(1000.0 * [dict get [lindex $design_clocks 0] period_ns])}]
