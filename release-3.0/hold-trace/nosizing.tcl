# release 3.0 without the route stage's sizing of tree buffers
source release-3.0/settings.tcl
set clock_pin_slew_target ""
