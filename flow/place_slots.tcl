source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan
set block [ord::get_db_block]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# lane registers by name: lane key -> {instance register bit}
proc find_lanes {pattern} {
  set lanes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [plain_name $inst]
    set match [regexp -inline $pattern $name]
    if {[llength $match] == 0} {
      continue
    }
    set lane [join [lrange $match 1 end] ,]
    set leaf [lindex [split [string range $name [string length [lindex $match 0]] end] .] end]
    if {![regexp {^([A-Za-z][A-Za-z0-9_]*)} $leaf -> base]} {
      continue
    }
    regsub {_reg$} $base {} base
    set kind [lsearch -exact $::lane_registers $base]
    if {$kind < 0} {
      continue
    }
    set indices {}
    foreach {- index} [regexp -all -inline {\[(\d+)\]} $leaf] {
      lappend indices $index
    }
    set bit [expr {[llength $indices] > 0 ? [lindex $indices end] : 0}]
    set slot [expr {[llength $indices] > 1 ? [lindex $indices end-1] : 0}]
    dict lappend lanes $lane [list $inst [format "%d.%03d" $kind $slot] $bit]
  }
  return $lanes
}

# rows and what already stands in them
set row_pieces [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_at {x y width} {
  global row_pieces taken
  if {![dict exists $row_pieces $y]} {
    return 0
  }
  set inside 0
  foreach piece [dict get $row_pieces $y] {
    lassign $piece x0 x1
    if {$x >= $x0 && $x + $width <= $x1} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        return 0
      }
    }
  }
  return 1
}

proc nearest_free {x y width} {
  global site_width row_height
  for {set rows 0} {$rows <= 8} {incr rows} {
    foreach dy [lsort -unique [list [expr {$rows * $row_height}] [expr {-$rows * $row_height}]]] {
      for {set sites 0} {$sites <= 60} {incr sites} {
        foreach dx [lsort -unique [list [expr {$sites * $site_width}] [expr {-$sites * $site_width}]]] {
          if {[free_at [expr {$x + $dx}] [expr {$y + $dy}] $width]} {
            return [list [expr {$x + $dx}] [expr {$y + $dy}]]
          }
        }
      }
    }
  }
  fail "no free site near ([um $x], [um $y])"
}

# slots of one engine: lanes side by side across the region, bits along it
proc place_lanes {engine lanes region axis} {
  global site_width row_height taken row_orients slot_table
  lassign $region x0 y0 x1 y1
  set keys [lsort -dictionary [dict keys $lanes]]
  set lane_count [llength $keys]
  if {$lane_count == 0} {
    fail "no $engine lanes found"
  }
  set registers {}
  set bits 0
  set width 0
  dict for {lane members} $lanes {
    foreach member $members {
      lassign $member inst register bit
      lappend registers $register
      set bits [expr {max($bits, $bit + 1)}]
      set width [expr {max($width, [[$inst getMaster] getWidth])}]
    }
  }
  set registers [lsort -unique $registers]
  set per_bit [llength $registers]
  if {$axis eq "vertical"} {
    set box_width [expr {($x1 - $x0) / $lane_count}]
    set box_height [expr {($y1 - $y0) / $bits}]
  } else {
    set box_width [expr {($x1 - $x0) / $bits}]
    set box_height [expr {($y1 - $y0) / $lane_count}]
  }
  set across [expr {max(1, int($box_width * $::slot_fill / $width))}]
  set lines [expr {($per_bit + $across - 1) / $across}]
  if {$lines * $row_height > $box_height} {
    fail "$engine slots of $per_bit registers do not fit a box of [um $box_width] x [um $box_height] um"
  }
  puts [format "slots: %s %d lanes, %d bits, %d registers a bit, boxes %.2f x %.2f um" \
    $engine $lane_count $bits $per_bit [um $box_width] [um $box_height]]

  set lane_index 0
  foreach lane $keys {
    foreach member [dict get $lanes $lane] {
      lassign $member inst register bit
      set position [lsearch -exact $registers $register]
      if {$axis eq "vertical"} {
        set box_x [expr {$x0 + $lane_index * $box_width}]
        set box_y [expr {$y0 + $bit * $box_height}]
      } else {
        set box_x [expr {$x0 + $bit * $box_width}]
        set box_y [expr {$y1 - ($lane_index + 1) * $box_height}]
      }
      set used [expr {min($across, $per_bit)}]
      set x [expr {$box_x + ($box_width - $used * $width) / 2 + ($position % $across) * $width}]
      set y [expr {$box_y + ($box_height - $lines * $row_height) / 2 + ($position / $across) * $row_height}]
      set x [expr {int($x / $site_width) * $site_width}]
      set y [expr {int($y / $row_height) * $row_height}]
      set inst_width [[$inst getMaster] getWidth]
      lassign [nearest_free $x $y $inst_width] x y
      $inst setOrient [dict get $row_orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      dict lappend taken $y [list $x [expr {$x + $inst_width}]]
      lappend slot_table [list [plain_name $inst] [um $x] [um $y]]
    }
    incr lane_index
  }
}

# regions from the macros and the notch
set die [$block getDieArea]
lassign [notch_box] notch_x notch_y
set res_east 0
foreach name $res_buffers {
  set res_east [expr {max($res_east, [[[find_macro $name] getBBox] xMax])}]
}
set plane_west [[[find_macro [lindex $plane_macros 0]] getBBox] xMin]
set plane_east [[[find_macro [lindex $plane_macros end]] getBBox] xMax]
set plane_south [[[find_macro [lindex $plane_macros 0]] getBBox] yMin]
set halo [dbu $macro_halo]

set row_region [list \
  [expr {$res_east + $halo + [dbu [dict get $row_lane_bands west]]}] \
  [expr {$notch_y + [dbu [dict get $row_lane_bands south]]}] \
  [expr {$notch_x - [dbu [dict get $row_lane_bands east]]}] \
  [expr {[$die yMax] - [dbu [dict get $row_lane_bands north]]}]]
set column_region [list \
  [expr {$plane_west + [dbu [dict get $column_lane_bands west]]}] \
  [expr {[$die yMin] + [dbu [dict get $column_lane_bands south]]}] \
  [expr {$plane_east - [dbu [dict get $column_lane_bands east]]}] \
  [expr {$plane_south - $halo - [dbu [dict get $column_lane_bands north]]}]]
puts "slots: row lanes in ([join [lmap value $row_region {um $value}] {, }]) um"
puts "slots: column lanes in ([join [lmap value $column_region {um $value}] {, }]) um"

set slot_table {}
place_lanes row [find_lanes $row_lanes] $row_region vertical
place_lanes column [find_lanes $column_lanes] $column_region horizontal

set table [open [file join $flow_dir slots.tsv] w]
puts $table "instance\tx_um\ty_um"
foreach slot $slot_table {
  puts $table [join $slot \t]
}
close $table
puts "slots: [llength $slot_table] registers written to [file join $flow_dir slots.tsv]"

save_stage 4_slots
