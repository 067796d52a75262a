# release 3.0 with release 2.0's macro clocks: each plane macro led from the
# branch next to it, through one buffer halfway
source release-3.0/settings.tcl
set macro_lead_reference leaf
set macro_feed_distance ""
