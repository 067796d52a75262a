source [file join [file dirname [info script]] settings.tcl]

set def_file [setting LAYOUT_PICTURE_DEF [file join $flow_dir 9_eco.def]]
set image_file [file normalize [setting LAYOUT_PICTURE doc/layout.png]]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# cells, macros, pins and the signal wires, with the cuts and the supply
# nets hidden
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Misc/Instances/Pins false}

save_image -width 800 {*}$options $image_file
puts "picture: $image_file"
