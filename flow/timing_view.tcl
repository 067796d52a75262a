source [file join [file dirname [info script]] common.tcl]

# one corner a session, since with several loaded every view takes the slow
# corner's clock-to-output
set corner [setting LAYOUT_CORNER SS]
set view_file [setting LAYOUT_VIEW [file join $flow_dir tse_[string tolower $corner].lib]]
read_libraries $corner
read_db [file join $flow_dir 9_eco.odb]

# the view's SDC has no driving cell, which the model would count into every arc
set ::clock_tree_built 1
utl::teeStringBegin
foreach sdc [setting LAYOUT_VIEW_SDC constraints/func.sdc] {
  read_sdc $sdc
}
count_unmatched [utl::teeStringEnd]
if {$sdc_unmatched > 0} {
  fail "$sdc_unmatched SDC names match nothing"
}
set_wire_values
read_spef [file join $flow_dir 9_eco.spef]

report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
write_timing_model -library_name tse_[string tolower $corner] -cell_name $design_top $view_file
puts "views: $corner timing view in $view_file"
