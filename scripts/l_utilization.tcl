# taps and tie cells take the L's sites, so they count; fillers only fill
# what is left. The formula counts the netlist's cells alone, without the
# taps and spares that the floorplan adds.
source [file join [file dirname [info script]] .. flow common.tcl]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc number {name value} {
  if {![string is double -strict $value]} {
    fail "$name '$value' is not a number"
  }
  return $value
}

set stage [setting L_UTILIZATION_STAGE ""]
if {$stage ni {floorplan final}} {
  fail "L_UTILIZATION_STAGE '$stage' is neither floorplan nor final"
}
set db_file [setting CHECK_DB ""]
if {$db_file eq "" || ![file isfile $db_file] || [file size $db_file] == 0} {
  fail "no $stage database [expr {$db_file eq "" ? {named in CHECK_DB} : $db_file}]"
}
set target [number core_utilization $core_utilization]
set ceiling [number utilization_ceiling $utilization_ceiling]
if {$target <= 0 || $target > 1 || $ceiling <= 0 || $ceiling > 1} {
  fail "core_utilization $target or utilization_ceiling $ceiling is not a share"
}
set grade [setting LAYOUT_GRADE ""]
puts "l-utilization: $stage $db_file, settings flow/settings.tcl[expr {$grade eq "" ? "" : " under $grade"}]"

read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db_file holds no block"
}

# die and notch, the notch from the settings, as the floorplan cut it
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
if {$die_width <= 0 || $die_height <= 0} {
  fail "$db_file has no die area"
}
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
set notch_width [expr {$notch_x1 - $notch_x0}]
set notch_height [expr {$notch_y1 - $notch_y0}]
if {$notch_width <= 0 || $notch_height <= 0 || $notch_width >= $die_width || $notch_height >= $die_height} {
  fail [format "notch %.3f x %.3f um does not fit the die %.3f x %.3f um" \
    [um $notch_width] [um $notch_height] [um $die_width] [um $die_height]]
}

# the floorplan's blockage at the die's northeast corner must be that notch,
# else the settings are not the ones that the layout was built with
set blocked ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
    set blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$blocked eq ""} {
  fail "no notch blockage at the die's northeast corner of $db_file"
}
if {$blocked ne [list $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
  lassign $blocked bx0 by0 bx1 by1
  fail [format "the settings' notch %.3f x %.3f um at (%.3f, %.3f) is not the database's blockage %.3f x %.3f um at (%.3f, %.3f)" \
    [um $notch_width] [um $notch_height] [um $notch_x0] [um $notch_y0] \
    [um [expr {$bx1 - $bx0}]] [um [expr {$by1 - $by0}]] [um $bx0] [um $by0]]
}

set die_area [expr {[um $die_width] * [um $die_height]}]
set notch_area [expr {[um $notch_width] * [um $notch_height]}]
set l_area [expr {$die_area - $notch_area}]

# cells by kind
set kinds {standard tap tie spare filler macro netlist}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set flop_count 0
proc add {kind value} {
  incr ::count($kind)
  set ::area($kind) [expr {$::area($kind) + $value}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    add macro $cell_area
    continue
  }
  if {$type eq "CORE_SPACER" || $master_name in $fill_cells} {
    add filler $cell_area
    continue
  }
  add standard $cell_area
  if {$type eq "CORE_WELLTAP" || $master_name eq $tap_cell} {
    add tap $cell_area
    continue
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^TIE(HI|LO)} $master_name]} {
    add tie $cell_area
  }
  if {[spare_cell $inst]} {
    add spare $cell_area
    continue
  }
  add netlist $cell_area
  if {[string match DFFHQN* $master_name]} {
    incr flop_count
  }
}
if {$count(standard) == 0} {
  fail "no standard cells in $db_file"
}
set utilization [expr {($area(standard) + $area(macro)) / $l_area}]

puts [format "l-utilization: %s die %.3f x %.3f um, %.1f um2" $stage [um $die_width] [um $die_height] $die_area]
puts [format "l-utilization: %s notch %.3f x %.3f um at (%.3f, %.3f), %.1f um2" $stage \
  [um $notch_width] [um $notch_height] [um $notch_x0] [um $notch_y0] $notch_area]
puts [format "l-utilization: %s L %.1f um2" $stage $l_area]
puts [format "l-utilization: %s standard cells %.1f um2, %d cells with %d taps (%.1f um2) and %d tie cells (%.1f um2) counted, %d spare cells (%.1f um2) among them; %d fillers (%.1f um2) left out" \
  $stage $area(standard) $count(standard) $count(tap) $area(tap) $count(tie) $area(tie) $count(spare) $area(spare) \
  $count(filler) $area(filler)]
puts [format "l-utilization: %s macros %.1f um2, %d macros" $stage $area(macro) $count(macro)]
puts [format "l-utilization: %s utilization %.2f%% over the L, cells and macros" $stage [expr {100 * $utilization}]]

proc pass {message} {
  puts "l-utilization: pass, $::stage $message"
  exit 0
}

if {$stage eq "final"} {
  if {$count(filler) == 0} {
    puts "l-utilization: final has no filler cells, is $db_file routed?"
  }
  if {!($utilization <= $ceiling)} {
    fail [format "final utilization %.2f%% over the L above the ceiling %.0f%%" [expr {100 * $utilization}] [expr {100 * $ceiling}]]
  }
  pass [format "utilization %.2f%% over the L at most the ceiling %.0f%%" [expr {100 * $utilization}] [expr {100 * $ceiling}]]
}

# the floorplan's formula, as flow/floorplan.tcl takes it from the netlist
if {$count(filler) > 0} {
  fail "$db_file has $count(filler) filler cells, not a floorplan"
}
set scan_area [expr {$flop_count * ([master_area $scan_flop_cell] - [master_area $plain_flop_cell])}]
set hold_area [expr {$hold_buffer_count * [master_area $hold_buffer_cell]}]
set needed_area [expr {$area(netlist) + $scan_area + $hold_area + $area(macro)}]
set formula [expr {$needed_area / $l_area}]
puts [format "l-utilization: floorplan formula: cells %.1f + scan increase %.1f (%d flops) + hold allowance %.1f + macros %.1f = %.1f um2 over the L, %.2f%%" \
  $area(netlist) $scan_area $flop_count $hold_area $area(macro) $needed_area [expr {100 * $formula}]]

# and the figure that the floorplan printed, where its log is named
set log_file [setting L_UTILIZATION_FLOORPLAN_LOG ""]
if {$log_file ne ""} {
  if {![file isfile $log_file]} {
    fail "no floorplan log $log_file"
  }
  set channel [open $log_file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^floorplan: L core ([\d.]+) um2, utilization ([\d.]+)%$} $text - log_l_area log_figure]} {
    fail "no figure parsed from the line 'floorplan: L core ... um2, utilization ...%' of $log_file"
  }
  puts [format "l-utilization: floorplan log %s: L core %s um2, utilization %s%%" $log_file $log_l_area $log_figure]
  if {abs($log_figure - 100 * $formula) > 0.011 || abs($log_l_area - $l_area) > 0.11} {
    fail [format "the floorplan log's %s%% over %s um2 is not the database's %.2f%% over %.1f um2" \
      $log_figure $log_l_area [expr {100 * $formula}] $l_area]
  }
}

set low [expr {$target - 0.01}]
if {!($formula >= $low - 1e-9 && $formula <= $target + 1e-9)} {
  fail [format "floorplan formula %.2f%% not within one point below the target %.0f%% (%.2f%% to %.2f%%)" \
    [expr {100 * $formula}] [expr {100 * $target}] [expr {100 * $low}] [expr {100 * $target}]]
}
pass [format "formula %.2f%% within one point below the target %.0f%%, utilization %.2f%% over the L" \
  [expr {100 * $formula}] [expr {100 * $target}] [expr {100 * $utilization}]]
