# release 3.0 with release 2.0's clock tree and hold margin: leaf slew, no
# sizing at the route stage, macro clocks from the branch next to them
source release-3.0/settings.tcl
set clock_max_slew 55
set clock_pin_slew_target ""
set macro_lead_reference leaf
set macro_feed_distance ""
set eco_hold_margin 7
