source [file join [file dirname [info script]] .. flow common.tcl]

set lef_file [setting NOTCH_LEF build/handoff/tse.lef]
set overlap_lef [setting NOTCH_TECH_LEF build/handoff/tse_overlap.lef]
set work_dir [setting NOTCH_DIR build/checks/notch]
set failures 0
set checks 0

proc check {ok message} {
  incr ::checks
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc microns {dbu} {
  return [format %.3f [expr {double($dbu) / $::units}]]
}

proc box_text {x0 y0 x1 y1} {
  return [join [lmap value [list $x0 $y0 $x1 $y1] {microns $value}]]
}

foreach file [list $lef_file $overlap_lef] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL: notch: $file is missing or empty"
    exit 1
  }
}

# the views as the top reads them, the technology addition right after the kit's
read_lef $tech_lef
read_lef -tech $overlap_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $lef_file

set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
set overlap_layer [$tech findLayer OVERLAP]
if {$overlap_layer eq "NULL" || [$overlap_layer getType] ne "OVERLAP"} {
  puts "FAIL: notch: $overlap_lef declares no layer OVERLAP of TYPE OVERLAP"
  exit 1
}
set master [$db findMaster $design_top]
if {$master eq "NULL"} {
  puts "FAIL: notch: $lef_file holds no MACRO $design_top"
  exit 1
}

# notch and L from the floorplan settings, on the abstract's square
set width [$master getWidth]
set height [$master getHeight]
if {$width != $height} {
  puts "FAIL: notch: $design_top is [microns $width] x [microns $height] um, not the square of the floorplan"
  exit 1
}
lassign [notch_size $width] notch_width notch_height
set notch_x [expr {$width - $notch_width}]
set notch_y [expr {$height - $notch_height}]
set notch [list $notch_x $notch_y $width $height]
set notch_text [format "(%s, %s) to (%s, %s)" {*}[lmap value $notch {microns $value}]]
set l_rects [lsort [list [box_text 0 0 $width $notch_y] [box_text 0 $notch_y $notch_x $height]]]
puts "notch: $notch_text, [microns $notch_width] x [microns $notch_height] um, in the square of [microns $width] um"

# the L as OVERLAP, and no shape of any layer in the notch
set overlap_rects {}
set inside {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  set rect [box_text [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  if {$layer eq "OVERLAP"} {
    lappend overlap_rects $rect
  }
  if {[boxes_overlap $notch [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]]} {
    lappend inside "an obstruction on $layer at $rect"
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[boxes_overlap $notch [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]} {
        lappend inside "pin [$mterm getName] on [[$shape getTechLayer] getName] at\
          [box_text [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]"
      }
    }
  }
}
set found [lsort $overlap_rects]
if {$found eq $l_rects} {
  check 1 "OVERLAP of $lef_file is the L, {[join $l_rects "} {"]}"
} else {
  check 0 "OVERLAP of $lef_file is not the L {[join $l_rects "} {"]}: [llength $found] [expr {[llength $found] == 1 ? "rectangle" : "rectangles"}][expr {[llength $found] ? " {[join $found "} {"]}" : ""}]"
}
if {[llength $inside] == 0} {
  check 1 "no shape of $lef_file in the notch $notch_text"
} else {
  set count [llength $inside]
  check 0 "notch $notch_text holds $count [expr {$count == 1 ? "shape" : "shapes"}] of $lef_file: [lindex $inside 0][expr {$count > 1 ? " and more" : ""}]"
}

# a top with the block at its origin and a block of the notch's size beside
# it, over rows of the kit's site
file mkdir $work_dir
set site [find_site]
set fill_lef [file join $work_dir notch_fill.lef]
set channel [open $fill_lef w]
puts $channel "VERSION 5.8 ;\nMACRO notch_fill\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $channel "  SIZE [microns $notch_width] BY [microns $notch_height] ;\nEND notch_fill\nEND LIBRARY"
close $channel
read_lef $fill_lef

set top_def [file join $work_dir notch_top.def]
set channel [open $top_def w]
puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN notch_top ;"
puts $channel "UNITS DISTANCE MICRONS $units ;\nDIEAREA ( 0 0 ) ( $width $height ) ;"
set row_count [expr {$height / [$site getHeight]}]
set site_count [expr {$width / [$site getWidth]}]
for {set row 0} {$row < $row_count} {incr row} {
  puts $channel [format "ROW row_%d %s 0 %d %s DO %d BY 1 STEP %d 0 ;" $row [$site getName] \
    [expr {$row * [$site getHeight]}] [expr {$row % 2 ? "FS" : "N"}] $site_count [$site getWidth]]
}
puts $channel "COMPONENTS 2 ;\n- u_tse $design_top + FIXED ( 0 0 ) N ;"
puts $channel "- u_cache notch_fill + PLACED ( $notch_x $notch_y ) N ;\nEND COMPONENTS\nEND DESIGN"
close $channel
read_def $top_def
set cache [[ord::get_db_block] findInst u_cache]

# the placement check at each spot: it passes with the macro in the notch and
# fails with it a site or a row into the L, and the failures must go once the
# block is taken away, so that they are the block's
proc place_cache {what x y should_pass} {
  $::cache setLocation $x $y
  set status [catch {check_placement -verbose} message]
  set result [expr {$status ? "fails ($message)" : "passes"}]
  check [expr {$status != $should_pass}] "notch_fill $what, at ([microns $x], [microns $y]): the placement check $result"
}

set west [expr {$notch_x - [$site getWidth]}]
set south [expr {$notch_y - [$site getHeight]}]
place_cache "filling the notch" $notch_x $notch_y 1
place_cache "one site west of the notch" $west $notch_y 0
place_cache "one row south of the notch" $notch_x $south 0
odb::dbInst_destroy [[ord::get_db_block] findInst u_tse]
place_cache "one site west of the notch, without the block" $west $notch_y 1
place_cache "one row south of the notch, without the block" $notch_x $south 1

if {$failures > 0} {
  puts "FAIL: notch: $failures of $checks checks failed"
  exit 1
}
puts "notch: $checks checks passed"
