source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [setting LAYOUT_CHECK_DEF [file join $flow_dir 6_detail_place.def]]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set units [$block getDefUnits]
set failures 0

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

# outline
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set site_width [expr {round(0.054 * $units)}]
set row_height [expr {round(0.27 * $units)}]
# each notch edge on its own grid, within half a step of its share, or of
# the fixed size where the settings give one
if {$fixed_notch eq ""} {
  set notch_share_width [expr {$width * $notch_width_share}]
  set notch_share_height [expr {$height * $notch_height_share}]
} else {
  set notch_share_width [expr {[lindex $fixed_notch 0] * $units}]
  set notch_share_height [expr {[lindex $fixed_notch 1] * $units}]
}
set notch_width [expr {round($notch_share_width / $site_width) * $site_width}]
set notch_height [expr {round($notch_share_height / $row_height) * $row_height}]
set notch_x [expr {[$die xMax] - $notch_width}]
set notch_y [expr {[$die yMax] - $notch_height}]
set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
check [expr {$width == $height}] [format "die %.3f x %.3f um is square" [um $width] [um $height]]
check [expr {$width % $row_height == 0 && $notch_x % $site_width == 0 && $notch_y % $row_height == 0 \
  && abs($notch_width - $notch_share_width) <= $site_width / 2.0 && abs($notch_height - $notch_share_height) <= $row_height / 2.0}] \
  [format "notch %.3f x %.3f um at (%.3f, %.3f) on the site and row grids" \
    [um $notch_width] [um $notch_height] [um $notch_x] [um $notch_y]]

# utilization over the L
set l_area [expr {[um $width] * [um $height] - [um $notch_width] * [um $notch_height]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $l_area}]
puts [format "info: cells %.1f um2, macros %.1f um2, L core %.1f um2" $cell_area $macro_area $l_area]
check [expr {$utilization <= $utilization_ceiling}] [format "utilization %.2f%% over the L (floorplan target %.0f%%, ceiling %.0f%%)" \
  [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_ceiling}]]

# nothing in the notch
set rows_in 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr rows_in [overlaps $notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
check [expr {$rows_in == 0}] "no row in the notch ($rows_in)"
set cells_in 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps $notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr cells_in
    if {$cells_in <= 5} {
      puts "info: [plain $inst] at ([um [$box xMin]], [um [$box yMin]]) is in the notch"
    }
  }
}
check [expr {$cells_in == 0}] "no instance in the notch ($cells_in)"
set grid_in 0
set wires_in 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr grid_in [overlaps $notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      incr wires_in [overlaps $notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
check [expr {$grid_in == 0}] "no grid shape in the notch ($grid_in)"
check [expr {$wires_in == 0}] "no signal wire in the notch ($wires_in)"

# pins on their sides, clear of the grid
set edge_band [expr {round(1.0 * $units)}]
set spacing [expr {round(0.024 * $units)}]
set edge_supply {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && ([$box yMin] < [$die yMin] + $edge_band || [$box xMin] < [$die xMin] + $edge_band)} {
        lappend edge_supply [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set pin_faults {}
foreach bterm [$block getBTerms] {
  set name [plain $bterm]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {[overlaps $notch $x0 $y0 $x1 $y1] || ($x0 <= $notch_x && $x1 >= $notch_x && $y1 > $notch_y) \
          || ($y0 <= $notch_y && $y1 >= $notch_y && $x1 > $notch_x)} {
        lappend pin_faults "$name touches the notch"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend pin_faults "$name has a supply pin on [[$box getTechLayer] getName]"
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      foreach supply $edge_supply {
        lassign $supply supply_layer sx0 sy0 sx1 sy1
        if {$supply_layer eq $layer && [overlaps [list [expr {$sx0 - $spacing}] [expr {$sy0 - $spacing}] \
            [expr {$sx1 + $spacing}] [expr {$sy1 + $spacing}]] $x0 $y0 $x1 $y1]} {
          lappend pin_faults [format "%s at (%.3f, %.3f) on %s is within spacing of a grid shape" $name [um $x0] [um $y0] $layer]
        }
      }
      set group_edge ""
      foreach {edge patterns first last} $pin_groups {
        foreach pattern $patterns {
          if {$group_edge eq "" && [string match $pattern $name]} {
            set group_edge $edge
            set span [list [expr {$first * $width}] [expr {$last * $width}]]
          }
        }
      }
      if {$group_edge eq ""} {
        lappend pin_faults "$name is in no group"
      } elseif {$group_edge eq "west"} {
        set along [expr {($y0 + $y1) / 2.0 - [$die yMin]}]
        if {$x0 != [$die xMin] || $layer ne $pin_layer_west || $along < [lindex $span 0] || $along > [lindex $span 1]} {
          lappend pin_faults [format "%s at (%.3f, %.3f) on %s is off its west span" $name [um $x0] [um $y0] $layer]
        }
      } else {
        set along [expr {($x0 + $x1) / 2.0 - [$die xMin]}]
        if {$y0 != [$die yMin] || $layer ne $pin_layer_south || $along < [lindex $span 0] || $along > [lindex $span 1]} {
          lappend pin_faults [format "%s at (%.3f, %.3f) on %s is off its south span" $name [um $x0] [um $y0] $layer]
        }
      }
    }
  }
}
foreach fault [lrange $pin_faults 0 9] {
  puts "info: $fault"
}
check [expr {[llength $pin_faults] == 0}] "[llength [$block getBTerms]] ports on their sides, none on the notch edges ([llength $pin_faults] faults)"

# macros
set macro_faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getOrient] ni {R0 MY}} {
      puts "info: macro [plain $inst] is [$inst getOrient]"
      incr macro_faults
    }
  }
}
check [expr {$macro_faults == 0}] "macros R0 or MY only ($macro_faults turned)"

# scan chains, traced through buffers and inverters from each scan_in to its scan_out
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [plain [lindex [$net getBTerms] 0]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# scan inputs reached from a net through buffers and inverters, and whether
# the scan output port is reached
proc scan_loads {net scan_out} {
  set flops {}
  set reached 0
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    if {[lsearch -exact [$current getBTerms] $scan_out] >= 0} {
      set reached 1
    }
    foreach iterm [$current getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [list [lindex $flops 0] $reached [llength $flops]]
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [plain $inst]]} {
    dict set flops [plain $inst] 0
  }
}
set chain_count [expr {[dict size $scan_chains] > 0 ? [tcl::mathop::+ {*}[dict values $scan_chains]] : 0}]
set clock_of_chain {}
dict for {clock count} $scan_chains {
  for {set index 0} {$index < $count} {incr index} {
    lappend clock_of_chain $clock
  }
}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    lassign [scan_loads $net $scan_out] flop reached_out forks
    if {$forks > 1} {
      lappend chain_faults "chain $chain forks after [expr {$last eq "" ? "scan_in" : $last}]"
      break
    }
    if {$flop eq ""} {
      set ended $reached_out
      break
    }
    set name [plain $flop]
    dict incr flops $name
    if {[clock_root [$flop findITerm CLK]] ne [lindex $clock_of_chain $chain]} {
      lappend chain_faults "$name on chain $chain is not clocked by [lindex $clock_of_chain $chain]"
    }
    set last $name
    incr length
    if {$length > [dict size $flops]} {
      lappend chain_faults "chain $chain loops"
      break
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [regexp $sync_first_stage $last]} {
    lappend chain_faults "chain $chain ends on $last"
  }
  puts "info: chain $chain on [lindex $clock_of_chain $chain], $length flops, last $last"
}
set unchained 0
set twice 0
dict for {name count} $flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr twice
  }
}
foreach fault [lrange $chain_faults 0 9] {
  puts "info: $fault"
}
check [expr {[llength $chain_faults] == 0}] "$chain_count chains from scan_in to scan_out, none ending on a first synchronizer stage ([llength $chain_faults] faults)"
check [expr {$unchained == 0 && $twice == 0}] "[dict size $flops] flops each on one chain ($unchained on none, $twice on several)"

# routing layers
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set top_signal [layer_number M7]
set layer_faults {}
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[layer_number $low] < 1 || [layer_number $high] > $top_signal} {
    lappend layer_faults "setting $range leaves M1 to M7"
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} {
        lappend layer_faults "[plain $net] is routed on [$layer getName]"
        break
      }
    }
  }
  if {[llength [$net getSWires]] > 0 && [$net getSigType] ni {POWER GROUND}} {
    lappend layer_faults "[plain $net] has special wires"
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $layers} {
      lappend layer_faults "$supply has no straps on $layer"
    }
  }
}
foreach fault [lrange $layer_faults 0 9] {
  puts "info: $fault"
}
check [expr {[llength $layer_faults] == 0}] "signals on M1 to M7, M8 and M9 for the supplies only ([llength $layer_faults] faults)"

puts "checks: $failures failed"
exit [expr {$failures > 0}]
