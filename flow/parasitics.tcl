source [file join [file dirname [info script]] common.tcl]

set corner [setting LAYOUT_CORNER SS]
set spef_file [setting LAYOUT_SPEF [file join $flow_dir tse_[string tolower $corner].spef]]
read_db [file join $flow_dir 9_eco.odb]

# the kit ships one rule set with a single model, and sign-off extracts its
# slow, typical and fast corners alike from it
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef_file
puts "views: $corner parasitics in $spef_file"
