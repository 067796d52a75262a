# release 3.0's settings without its spare table, for the placement that the
# table is generated from
source release-3.0/settings.tcl
set spare_table ""
