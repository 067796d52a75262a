source [file join [file dirname [info script]] common.tcl]

set lef_file [setting LAYOUT_LEF [file join $flow_dir tse.lef]]
read_db [file join $flow_dir 9_eco.odb]
set block [ord::get_db_block]

# the notch's routing obstructions kept the router out; in the abstract the
# notch is left free, as a cut-out for the integrator's own cells and wires
set notch [notch_box]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[boxes_overlap $notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $lef_file

# the L as two OVERLAP rectangles, the base below the notch and the arm west
# of it, so that a placer at the top keeps out of the L alone; SIZE stays the
# square
set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $value}] die_x0 die_y0 die_x1 die_y1
lassign [lmap value $notch {um $value}] notch_x0 notch_y0 notch_x1 notch_y1
set outline [format "  OBS\n    LAYER OVERLAP ;\n      RECT %.3f %.3f %.3f %.3f ;\n      RECT %.3f %.3f %.3f %.3f ;" \
  $die_x0 $die_y0 $die_x1 $notch_y0 $die_x0 $notch_y0 $notch_x0 $die_y1]
set channel [open $lef_file]
set text [read $channel]
close $channel
if {[regsub -line {^  OBS$} $text $outline text] != 1} {
  fail "the abstract has no OBS section for the OVERLAP rectangles"
}
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel

# nothing of the abstract in the notch
set inside 0
foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $text] {
  if {$x0 < $notch_x1 && $notch_x0 < $x1 && $y0 < $notch_y1 && $notch_y0 < $y1} {
    incr inside
  }
}
puts [format "views: abstract in %s, notch (%.3f, %.3f) to (%.3f, %.3f) with %d shapes in it" \
  $lef_file $notch_x0 $notch_y0 $notch_x1 $notch_y1 $inside]
if {$inside > 0} {
  fail "$inside shapes of the abstract lie in the notch"
}
