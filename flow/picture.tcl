source [file join [file dirname [info script]] settings.tcl]

set def_file [setting LAYOUT_PICTURE_DEF [file join $flow_dir 6_detail_place.def]]
set image_file [file normalize [setting LAYOUT_PICTURE doc/layout.png]]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# cells, macros, blockages and pins, with the grid layers hidden
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Misc/Instances/Pins false}

save_image -width 800 {*}$options $image_file
puts "picture: $image_file"
