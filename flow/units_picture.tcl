source [file join [file dirname [info script]] settings.tcl]

set def_file [setting UNITS_DEF [file join $flow_dir 9_eco.def]]
set image_file [setting UNITS_PICTURE ""]
set bin_size 10.0
set window [setting UNITS_WINDOW $units_window]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set units_per_um [$block getDefUnits]

# units by instance prefix, the first match winning; each unit has a
# highlight group and the colour that the viewer gives it
set units {
  intake      {u_intake.*}              5 #008000 "intake"
  transposer  {u_row.u_transposer.*}    2 #00ffff "transposer"
  row         {u_row.*}                 1 #ffff00 "row lanes and kernel"
  column      {u_col.*}                 3 #ff00ff "column lanes and kernel"
  secondary   {u_sec.*}                 7 #0000ff "secondary transform"
  cost        {u_cost.*}                4 #ff0000 "quantize and cost"
  decision    {u_dec.*}                 0 #00ff00 "decision"
  ring        {u_ring.* u_ring_core.*}  6 #800080 "ring"
}
set unit_names {}
foreach {unit patterns group color label} $units {
  lappend unit_names $unit
}

proc um {dbu} {
  return [expr {double($dbu) / $::units_per_um}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# cells of no unit
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
    return 0
  }
  return [expr {![regexp {^(clkbuf_|scan_en_tree_)} [plain_name $inst]]}]
}

proc is_traced_net {net} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  if {[regexp {^(clknet_|scan_en)} [plain_name $net]]} {
    return 0
  }
  return [expr {[llength [$net getITerms]] <= 64}]
}

# named cells
set unit_of [dict create]
set logic {}
foreach inst [$block getInsts] {
  if {![is_logic $inst]} {
    continue
  }
  lappend logic $inst
  set name [plain_name $inst]
  foreach {unit patterns group color label} $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set unit_of $inst $unit
        break
      }
    }
    if {[dict exists $unit_of $inst]} {
      break
    }
  }
}
set named [dict size $unit_of]

# the synthesized gates carry no hierarchy: a gate joins the unit whose
# registers it feeds, nearest first, and a gate that feeds none joins the
# unit of its driver; scan, clock and enable pins are not followed
set front [dict keys $unit_of]
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set net [$iterm getNet]
      if {![is_traced_net $net]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {![dict exists $unit_of $source] && [is_logic $source]} {
          dict set unit_of $source $unit
          lappend next $source
        }
      }
    }
  }
  set front $next
}
set by_fanin [expr {[dict size $unit_of] - $named}]

set front [dict keys $unit_of]
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {![is_traced_net $net]} {
        continue
      }
      foreach load [$net getITerms] {
        set sink [$load getInst]
        if {![dict exists $unit_of $sink] && [is_logic $sink]} {
          dict set unit_of $sink $unit
          lappend next $sink
        }
      }
    }
  }
  set front $next
}
set by_driver [expr {[dict size $unit_of] - $named - $by_fanin}]
puts [format "units: %d logic cells, %d by name, %d by the registers they feed, %d by their driver, %d in none" \
  [llength $logic] $named $by_fanin $by_driver [expr {[llength $logic] - [dict size $unit_of]}]]

# row and used area per bin
set die [$block getDieArea]
set columns [expr {int(ceil([um [$die xMax]] / $bin_size))}]
set bin_rows [expr {int(ceil([um [$die yMax]] / $bin_size))}]
proc bin_index {x y} {
  set column [expr {min($::columns - 1, int($x / $::bin_size))}]
  set row [expr {min($::bin_rows - 1, int($y / $::bin_size))}]
  return [expr {$row * $::columns + $column}]
}
proc spread {array_name x0 y0 x1 y1} {
  upvar $array_name bins
  for {set column [expr {int($x0 / $::bin_size)}]} {$column * $::bin_size < $x1 && $column < $::columns} {incr column} {
    for {set row [expr {int($y0 / $::bin_size)}]} {$row * $::bin_size < $y1 && $row < $::bin_rows} {incr row} {
      set overlap [expr {(min($x1, ($column + 1) * $::bin_size) - max($x0, $column * $::bin_size)) \
        * (min($y1, ($row + 1) * $::bin_size) - max($y0, $row * $::bin_size))}]
      if {$overlap > 0} {
        set index [expr {$row * $::columns + $column}]
        set bins($index) [expr {[info exists bins($index)] ? $bins($index) + $overlap : $overlap}]
      }
    }
  }
}
array set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  spread row_area [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
array set used_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  spread used_area [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc bin_density {index} {
  if {![info exists ::row_area($index)] || $::row_area($index) < 1.0} {
    return 0.0
  }
  set used [expr {[info exists ::used_area($index)] ? $::used_area($index) : 0.0}]
  return [expr {$used / $::row_area($index)}]
}

# unit figures, with the density of its bins weighted by its own area in them
foreach unit $unit_names {
  set stats($unit) {0 0.0 1e9 1e9 -1e9 -1e9 0.0 0.0 0.0}
}
dict for {inst unit} $unit_of {
  lassign $stats($unit) count area x0 y0 x1 y1 sum_x sum_y weighted
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set bottom [um [$box yMin]]
  set right [um [$box xMax]]
  set top [um [$box yMax]]
  set cell_area [expr {($right - $left) * ($top - $bottom)}]
  set center_x [expr {($left + $right) / 2}]
  set center_y [expr {($bottom + $top) / 2}]
  set density [bin_density [bin_index $center_x $center_y]]
  lappend centers_x($unit) $center_x
  lappend centers_y($unit) $center_y
  set stats($unit) [list [incr count] [expr {$area + $cell_area}] \
    [expr {min($x0, $left)}] [expr {min($y0, $bottom)}] [expr {max($x1, $right)}] [expr {max($y1, $top)}] \
    [expr {$sum_x + $cell_area * $center_x}] [expr {$sum_y + $cell_area * $center_y}] \
    [expr {$weighted + $cell_area * $density}]]
}
# middle 90% box
proc share_of {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

puts "units: unit, cells, cell area um2, box (x0 y0 x1 y1) um, middle 90% box um, centroid um, local density"
foreach unit $unit_names {
  lassign $stats($unit) count area x0 y0 x1 y1 sum_x sum_y weighted
  if {$count == 0} {
    puts "units: $unit has no cells"
    continue
  }
  puts [format "units: %-10s %6d %8.1f  (%5.1f %5.1f %5.1f %5.1f)  (%5.1f %5.1f %5.1f %5.1f)  (%5.1f %5.1f)  %.2f" \
    $unit $count $area $x0 $y0 $x1 $y1 \
    [share_of $centers_x($unit) 0.05] [share_of $centers_y($unit) 0.05] [share_of $centers_x($unit) 0.95] [share_of $centers_y($unit) 0.95] \
    [expr {$sum_x / $area}] [expr {$sum_y / $area}] [expr {$weighted / $area}]]
}

# density map
puts "units: density of [format %.0f $bin_size] um bins in percent, west to east, north row first"
for {set row [expr {$bin_rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    set index [expr {$row * $columns + $column}]
    if {![info exists row_area($index)] || $row_area($index) < 1.0} {
      lappend line "  ."
    } else {
      lappend line [format %3.0f [expr {100.0 * [bin_density $index]}]]
    }
  }
  puts [format "units: %5.1f %s" [expr {$row * $bin_size}] [join $line ""]]
}

# window east of the plane row
lassign $window wx0 wy0 wx1 wy1
set window_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set overlap [expr {(min($wx1, [um [$box xMax]]) - max($wx0, [um [$box xMin]])) \
    * (min($wy1, [um [$box yMax]]) - max($wy0, [um [$box yMin]]))}]
  if {[um [$box xMax]] > $wx0 && [um [$box xMin]] < $wx1 && [um [$box yMax]] > $wy0 && [um [$box yMin]] < $wy1} {
    set window_rows [expr {$window_rows + $overlap}]
  }
}
set window_cells [dict create]
set window_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set center_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set center_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {$center_x < $wx0 || $center_x >= $wx1 || $center_y < $wy0 || $center_y >= $wy1} {
    continue
  }
  set kind [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : [string map {_ASAP7_75t_L {} _ASAP7_75t_SL {}} [$master getName]]}]
  dict incr window_cells $kind
  set window_area [expr {$window_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set blocked 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set overlap_x [expr {min($wx1, [um [$box xMax]]) - max($wx0, [um [$box xMin]])}]
  set overlap_y [expr {min($wy1, [um [$box yMax]]) - max($wy0, [um [$box yMin]])}]
  if {$overlap_x > 0 && $overlap_y > 0} {
    set blocked [expr {$blocked + $overlap_x * $overlap_y}]
  }
}
puts [format "units: window (%.1f %.1f %.1f %.1f) um: %.1f um2, rows %.1f um2, blockages %.1f um2, cells %.1f um2 (%.1f%% of rows)" \
  $wx0 $wy0 $wx1 $wy1 [expr {($wx1 - $wx0) * ($wy1 - $wy0)}] $window_rows $blocked $window_area \
  [expr {$window_rows > 0 ? 100.0 * $window_area / $window_rows : 0.0}]]
puts "units: window holds [lsort -stride 2 -index 1 -integer -decreasing $window_cells]"

if {$image_file eq ""} {
  exit
}

# picture
dict for {inst unit} $unit_of {
  set index [lsearch -exact $unit_names $unit]
  gui::highlight_inst [$inst getName] [lindex $units [expr {$index * 5 + 2}]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set center_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set center_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    regexp {^u_(plane|res_buf)_?(\w+)} [plain_name $inst] -> kind index
    add_label -position [list $center_x [expr {$center_y + 2.5}]] -anchor center -color white -size 10 [string map {res_buf residual} $kind]
    add_label -position [list $center_x [expr {$center_y - 2.5}]] -anchor center -color white -size 10 $index
  }
}

foreach {edge patterns first last} $pin_groups {
  set die_um [um [$die xMax]]
  set middle [expr {($first + $last) / 2 * $die_um}]
  set text [join [lmap pattern $patterns {string map {ring_ {}} $pattern}] " "]
  if {[llength $patterns] > 3} {
    set text [expr {[string match ring_* [lindex $patterns 0]] ? "ring_*" : "clocks, resets, scan_*"}]
  }
  if {$edge eq "west"} {
    add_label -position [list -1.5 $middle] -anchor "right center" -color white -size 11 $text
  } else {
    add_label -position [list $middle -3.0] -anchor "top center" -color white -size 11 $text
  }
}

# spare cell groups, where the layout has them
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+)_} [plain_name $inst] -> group]} {
    set box [$inst getBBox]
    dict lappend spare_groups $group [um [$box xMin]] [um [$box yMin]]
  }
}
dict for {group points} $spare_groups {
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + 1.0}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + 0.27}]
  add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -anchor center -color white -size 12 "\u25c6"
  puts [format "units: spare group %s of %d cells in (%.1f %.1f %.1f %.1f) um" $group [expr {[llength $points] / 2}] $x0 $y0 $x1 $y1]
}

set notch_width [expr {$fixed_notch eq "" ? [um [$die xMax]] * $notch_width_share : [lindex $fixed_notch 0]}]
set legend_x [expr {[um [$die xMax]] - $notch_width + 3.0}]
set legend_y [expr {[um [$die yMax]] - 8.0}]
foreach {unit patterns group color label} $units {
  add_label -position [list $legend_x $legend_y] -anchor "left center" -color $color -size 11 "\u2588\u2588"
  add_label -position [list [expr {$legend_x + 7.0}] $legend_y] -anchor "left center" -color white -size 10 $label
  set legend_y [expr {$legend_y - 7.0}]
}
add_label -position [list $legend_x $legend_y] -anchor "left center" -color #a0a0a0 -size 11 "\u2588\u2588"
add_label -position [list [expr {$legend_x + 7.0}] $legend_y] -anchor "left center" -color white -size 10 "clock and scan-enable trees"
if {[dict size $spare_groups] > 0} {
  set legend_y [expr {$legend_y - 7.0}]
  add_label -position [list [expr {$legend_x + 1.5}] $legend_y] -anchor "left center" -color white -size 12 "\u25c6"
  add_label -position [list [expr {$legend_x + 7.0}] $legend_y] -anchor "left center" -color white -size 10 "spare cell group"
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
save_image -area {-22 -10 191 191} -width 800 $image_file
puts "units: picture $image_file"
exit
