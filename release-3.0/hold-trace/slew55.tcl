# release 3.0 with the tree's leaves built to release 2.0's 55 ps
source release-3.0/settings.tcl
set clock_max_slew 55
