# release 3.0's placement and routing settings in release 2.0's outline, with
# release 2.0's clock tree, hold margin and spare groups
source release-3.0/settings.tcl
set fixed_die_width 189.54
set fixed_notch ""
set spare_table grade-1200/spares.tsv
set units_window {134.0 69.0 189.54 104.22}
set clock_max_slew 55
set clock_pin_slew_target ""
set macro_lead_reference leaf
set macro_feed_distance ""
set eco_hold_margin 7
