# Glaslyn-VIU timing-model constraints

# Read the constraints of one mode without driving cells
# write_timing_model would count a port's driving cell into every arc of the model, so the chip would see
# the driver twice. The drivers are left out here and nowhere else. The mode is func unless views_mode
# names another.
if {![info exists ::views_mode]} {
  set ::views_mode func
}
rename set_driving_cell mode_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] viu_$::views_mode.sdc]
rename set_driving_cell {}
rename mode_set_driving_cell set_driving_cell
