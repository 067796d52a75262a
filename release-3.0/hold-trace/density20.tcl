# release 3.0's settings in release 2.0's outline, with the spare groups that
# release 2.0 places
source release-3.0/settings.tcl
set fixed_die_width 189.54
set fixed_notch ""
set spare_table grade-1200/spares.tsv
set units_window {134.0 69.0 189.54 104.22}
