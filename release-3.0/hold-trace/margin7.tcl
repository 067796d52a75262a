# release 3.0 with release 2.0's hold margin in the routed ECO
source release-3.0/settings.tcl
set eco_hold_margin 7
