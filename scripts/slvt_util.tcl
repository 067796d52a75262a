set slvt_limit 0.25
set utilization_target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 0.54}]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  fail "no database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {named in CHECK_DB}}]"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CHECK_DB) holds no block"
}
set units [$block getDefUnits]

proc area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::units / $::units}]
}

# the notch is the placement blockage at the die's northeast corner
set die [$block getDieArea]
set notch_area ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
    set notch_area [area $box]
  }
}
if {$notch_area eq ""} {
  fail "no notch blockage at the die's northeast corner"
}
set l_area [expr {[area $die] - $notch_area}]

# cells by threshold voltage; taps, fillers and decaps apart
set counts [dict create L 0 SL 0 R 0]
set cell_area 0.0
set macro_area 0.0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set master_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $master_area}]
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr counts $vt
    set cell_area [expr {$cell_area + $master_area}]
  } else {
    fail "cell $name of [$inst getName] has no threshold voltage in its name"
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$cells == 0} {
  fail "no standard cells in $::env(CHECK_DB)"
}

set slvt_share [expr {double([dict get $counts SL]) / $cells}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
puts [format "cells: %d, LVT %d, SLVT %d (%.2f%%), RVT %d, and %d taps, fillers and decaps apart" $cells \
  [dict get $counts L] [dict get $counts SL] [expr {100 * $slvt_share}] [dict get $counts R] $physical]
puts [format "area: cells %.1f um2, macros %.1f um2, L core %.1f um2 (die %.1f less notch %.1f)" \
  $cell_area $macro_area $l_area [area $die] $notch_area]
puts [format "utilization: %.2f%% over the L, floorplan target %.0f%%" [expr {100 * $utilization}] \
  [expr {100 * $utilization_target}]]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT share %.2f%% over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}
puts [format "pass: SLVT share %.2f%% within %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
