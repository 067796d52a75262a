source [file join [file dirname [info script]] common.tcl]

# one corner a session, since with several loaded the fast scenes take slow delays
set corner [string toupper [setting LAYOUT_CORNER TT]]
set scene [string tolower $corner]
set part_file [setting INTEGRATION_PART [file join $flow_dir reports integration_$scene.txt]]

proc broken {message} {
  puts "FAIL: $message"
  exit 1
}

set lines {}
proc tell {key text} {
  lappend ::lines "$key: $text"
  puts "$key: $text"
}

set ::clock_tree_built 1
set timing_corners [dict create $scene $corner]
open_corners 9_eco
read_spef [file join $flow_dir 9_eco.spef]
set_mode func
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set buffer_masters {^(BUF|INV|HB)}

# database instances whose plain names match a glob
proc instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    broken "no instance matches $pattern"
  }
  return $found
}

proc timing_cells {insts} {
  return [get_cells [lmap inst $insts {plain_name $inst}]]
}

# worst path end of the scene, over every path group
proc worst_end {side args} {
  set worst ""
  foreach end [find_timing_paths -scenes $::scene -path_delay $side -group_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    broken "no $side path in scene $::scene for $args"
  }
  return $worst
}

proc end_text {end} {
  return [format "%.1f ps, %s to %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# routed length of the nets that a path crosses
proc path_wire {end} {
  set length 0
  foreach point [lrange [get_property $end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      broken "no routed net at [get_full_name $pin]"
    }
    incr length [[$net getWire] getLength]
  }
  return [um $length]
}

proc leakage {} {
  with_output_to_variable text [list report_power -scene $::scene]
  if {![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text - macros]
      || ![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text - total]} {
    broken "report_power gives no macro or total leakage"
  }
  tell leakage [format "%s %.3f mW a block, %.3f mW of it in the macros, %.1f mW for sixteen" \
    $::corner [expr {$total * 1e3}] [expr {$macros * 1e3}] [expr {16 * $total * 1e3}]]
}

# only flips keep the rows level. A flip in y needs the site's symmetry in y,
# and a flip in x swaps the bottom and top rails, which must then be one net.
proc edge_rail {y} {
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M1" && [$box yMin] <= $y && [$box yMax] >= $y} {
          return $name
        }
      }
    }
  }
  broken "no M1 rail at y = [um $y] um"
}

proc place_point {orientation x y} {
  switch $orientation {
    R0 {return [list $x $y]}
    MX {return [list $x [expr {$::height - $y}]]}
    MY {return [list [expr {$::width - $x}] $y]}
    R180 {return [list [expr {$::width - $x}] [expr {$::height - $y}]]}
  }
}

proc place_box {orientation box} {
  lassign $box x0 y0 x1 y1
  lassign [place_point $orientation $x0 $y0] ax ay
  lassign [place_point $orientation $x1 $y1] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  if {$x0 == 0} {return west}
  if {$y0 == 0} {return south}
  if {$x1 == $::width} {return east}
  if {$y1 == $::height} {return north}
  broken "pin box $box is on no edge"
}

proc boxes_text {boxes} {
  return [join [lmap box $boxes {format "(%.3f, %.3f) to (%.3f, %.3f)" {*}[lmap value $box {um $value}]}] ", "]
}

proc pin_group {name} {
  if {$name in {clk ring_clk}} {return clocks}
  if {$name in {rst_n ring_rst_n}} {return resets}
  foreach prefix {res_ dec_ ring_ scan_} {
    if {[string first $prefix $name] == 0} {
      return $prefix
    }
  }
  broken "port $name is in no group"
}

# the block's own paths at SS
if {$corner eq "SS"} {
  leakage
  tell setup [format "SS worst %s" [end_text [worst_end max]]]

  # accumulator loops
  foreach {engine pattern} {row {u_row.lane*.u_lane.accumulator*} column {u_col.group*.lane*.u_lane.accumulator*}} {
    set registers [timing_cells [instances $pattern]]
    set loop [worst_end max -from $registers -to $registers]
    set into [worst_end max -to $registers]
    tell accumulator "$engine loop [end_text $loop]"
    tell accumulator "$engine into the accumulators [end_text $into]"
  }

  # a lane's slice is its accumulators with their fan-in cone, since the
  # synthesized logic carries no lane name
  foreach {engine pattern} [list row $row_lanes column $column_lanes] {
    set lanes [dict create]
    foreach inst [$block getInsts] {
      set name [plain_name $inst]
      if {[regexp $pattern $name lane] && [string match *.u_lane.accumulator* $name]} {
        dict lappend lanes $lane $name
      }
    }
    set boxes [dict create]
    dict for {lane names} $lanes {
      set cone [get_fanin -to [get_pins [lmap name $names {string cat $name /D}]] -flat -only_cells]
      foreach cell $cone {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} {
          broken "no instance [get_full_name $cell] in the database"
        }
        set box [$inst getBBox]
        if {[dict exists $boxes $lane]} {
          lassign [dict get $boxes $lane] x0 y0 x1 y1
          dict set boxes $lane [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
          dict set boxes $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[dict size $boxes] == 0} {
      broken "no $engine lane matches $pattern"
    }
    set widest ""
    set widest_area 0
    dict for {lane box} $boxes {
      lassign $box x0 y0 x1 y1
      set area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
      if {$area > $widest_area} {
        set widest_area $area
        set widest $lane
      }
    }
    lassign [dict get $boxes $widest] x0 y0 x1 y1
    tell slice [format "%s %d lanes, largest %s at %.1f x %.1f um, from (%.1f, %.1f) to (%.1f, %.1f)" $engine \
      [dict size $boxes] [string trimright $widest .] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] \
      [um $x0] [um $y0] [um $x1] [um $y1]]
  }

  # buffer trees of the broadcast registers
  set families {
    {row residual} {u_row.group_residual*}
    {row kernel word} {u_row.group_word*}
    {column operand} {u_col.group*.u_group.operand\[*}
    {column kernel word} {u_col.group*.u_group.kernel\[*}
  }
  foreach {family pattern} $families {
    set registers [instances $pattern]
    set widest_net 0
    set most_loads 0
    set deepest 0
    foreach inst $registers {
      set output [$inst findITerm QN]
      if {$output eq "NULL"} {
        set output [$inst findITerm Q]
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        broken "broadcast register [plain_name $inst] drives no net"
      }
      set pending [list [list [$output getNet] 0]]
      set loads 0
      while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net level
        set fanout 0
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          incr fanout
          set load [$iterm getInst]
          if {[regexp $buffer_masters [[$load getMaster] getName]]} {
            lappend pending [list [[$load findITerm Y] getNet] [expr {$level + 1}]]
          } else {
            incr loads
          }
        }
        if {$level == 0} {
          set widest_net [expr {max($widest_net, $fanout)}]
        }
        set deepest [expr {max($deepest, $level)}]
      }
      set most_loads [expr {max($most_loads, $loads)}]
    }
    set end [worst_end max -from [timing_cells $registers]]
    tell broadcast [format "%s %d registers, at most %d loads a register, %d on its own net, %d buffer levels, worst %s" \
      $family [llength $registers] $most_loads $widest_net $deepest [end_text $end]]
  }

  # macro reads, from the clock pin to the capture register
  set notch [notch_box]
  foreach name [concat $plane_macros $res_buffers] {
    set macro [find_macro $name]
    set cell [timing_cells [list $macro]]
    set end [worst_end max -from $cell]
    set points [get_property $end points]
    set clock_arrival [get_property [get_pins [plain_name $macro]/clk] arrival_max_rise]
    set access [expr {[get_property [lindex $points 0] arrival] - $clock_arrival}]
    set wire [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set longest 0
    foreach iterm [$macro getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        set longest [expr {max($longest, [[[$iterm getNet] getWire] getLength])}]
      }
    }
    if {$longest == 0} {
      broken "no routed read net at $name"
    }
    set box [$macro getBBox]
    set under [expr {[$box xMax] > [lindex $notch 0] ? "under the notch" : "west of the notch"}]
    tell read [format "%s %s, access %.1f ps, then %.1f ps to the capture register, %.1f um of wire, longest read net %.1f um, %s" \
      $name $under $access $wire [path_wire $end] [um $longest] [end_text $end]]
  }
  set captures [timing_cells [instances {u_col.capture_set*}]]
  set end [worst_end max -from $captures]
  tell read [format "capture registers onward %.1f um of wire, %s" [path_wire $end] [end_text $end]]
}

# hold left in the block at FF, both modes
if {$corner eq "FF"} {
  foreach mode_scene [list $scene shift_$scene] {
    set ::scene $mode_scene
    set end [worst_end min]
    set slack [get_property $end slack]
    tell hold [format "%s %s, %.1f to %.1f ps left after 4 to 6 ps of flat timing" $mode_scene [end_text $end] \
      [expr {$slack - 6}] [expr {$slack - 4}]]
  }
  set ::scene $scene
  leakage
}

# outline, pins, straps, chains, power and latency need no corner
if {$corner eq "TT"} {
  leakage

  set site [find_site]
  set row_ys [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
  set bottom_rail [edge_rail 0]
  set top_rail [edge_rail $height]
  set orientations R0
  if {[$site getSymmetryY]} {
    lappend orientations MY
  }
  if {$bottom_rail eq $top_rail} {
    lappend orientations MX
    if {[$site getSymmetryY]} {
      lappend orientations R180
    }
  }
  tell rows [format "%d rows of %.3f um, %s rail at the bottom edge, %s at the top, site symmetry in y %s" \
    [llength $row_ys] [um [$site getHeight]] $bottom_rail $top_rail [expr {[$site getSymmetryY] ? "yes" : "no"}]]
  tell orientation "allowed [join $orientations {, }]; rotations by 90 degrees turn the rows upright and are not allowed"

  set groups [dict create]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set group [pin_group [$bterm getName]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend groups $group [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  foreach orientation $orientations {
    tell notch "$orientation [boxes_text [list [place_box $orientation [notch_box]]]]"
    foreach group {res_ dec_ ring_ scan_ clocks resets} {
      if {![dict exists $groups $group]} {
        broken "no pins in group $group"
      }
      set sides {}
      foreach pin [dict get $groups $group] {
        lassign $pin layer box
        set box [place_box $orientation $box]
        lassign $box x0 y0 x1 y1
        set edge [edge_of $box]
        set along [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        dict lappend sides "$edge $layer" $along
      }
      dict for {side positions} $sides {
        lassign $side edge layer
        set pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] \
          [expr {$edge in {west east} ? "getGridPatternY" : "getGridPatternX"}] 0] 2]
        set phases [lsort -unique [lmap position $positions {expr {$position % $pitch}}]]
        tell pins [format "%s %s %s %s %d pins from %.3f to %.3f um, on %s = %s + %.3f k um" $orientation $group $edge $layer \
          [llength $positions] [um [tcl::mathfunc::min {*}$positions]] [um [tcl::mathfunc::max {*}$positions]] \
          [expr {$edge in {west east} ? "y" : "x"}] [join [lmap phase $phases {format %.3f [um $phase]}] /] [um $pitch]]
      }
    }
  }

  # M9 supply pins
  foreach name {VDD VSS} {
    set centres {}
    set widths {}
    set short {}
    foreach bterm [[$block findNet $name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M9"} {
            continue
          }
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend widths [format %.3f [um [expr {[$box xMax] - [$box xMin]}]]]
          if {[$box yMax] < $height} {
            lappend short [format %.3f [um [$box yMax]]]
          }
        }
      }
    }
    if {[llength $centres] < 2} {
      broken "$name has [llength $centres] M9 pins"
    }
    set centres [lsort -integer $centres]
    set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {format %.3f [um [expr {$b - $a}]]}]]
    tell straps [format "%s %d M9 pins, width %s um, pitch %s um, centres from %.3f to %.3f um, %d ending at y = %s um" \
      $name [llength $centres] [join [lsort -unique $widths] /] [join $pitches /] [um [lindex $centres 0]] \
      [um [lindex $centres end]] [llength $short] [join [lsort -unique $short] /]]
    set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
    foreach orientation $orientations {
      set placed [lsort -integer [lmap centre $centres {lindex [place_point $orientation $centre 0] 0}]]
      tell straps [format "%s %s on x = %.3f + %.3f k um" $orientation $name [um [expr {[lindex $placed 0] % $pitch}]] [um $pitch]]
    }
  }

  # scan chains, with the ports that reach their ends through buffers
  set chains [dict create]
  set chain_clocks [dict create]
  set table [open [file join $flow_dir scan_chains.tsv]]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] chain clock position name
    if {![string is integer -strict $position]} {
      broken "unreadable chain line: $line"
    }
    dict set chain_clocks $chain $clock
    dict lappend chains $chain $name
  }
  close $table
  if {[dict size $chains] == 0} {
    broken "no chain in scan_chains.tsv"
  }
  dict for {chain names} $chains {
    set first [$block findInst [lindex $names 0]]
    set last [$block findInst [lindex $names end]]
    if {$first eq "NULL" || $last eq "NULL"} {
      broken "chain $chain ends on an instance that the database lacks"
    }
    set net [[$first findITerm SI] getNet]
    for {set step 0} {$step < 8 && [llength [$net getBTerms]] == 0} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp $buffer_masters [[$driver getMaster] getName]]} {
        broken "chain $chain: the scan input of [lindex $names 0] comes from no port"
      }
      set net [[$driver findITerm A] getNet]
    }
    set scan_in [lmap bterm [$net getBTerms] {$bterm getName}]
    # a chain may end on a register whose output also drives a functional port
    set pending [list [[$last findITerm QN] getNet]]
    set scan_out {}
    set shared {}
    for {set step 0} {$step < 8 && [llength $pending] > 0 && [llength $scan_out] == 0} {incr step} {
      set next {}
      foreach net $pending {
        foreach bterm [$net getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            lappend scan_out [$bterm getName]
          } else {
            lappend shared [$bterm getName]
          }
        }
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {![$iterm isOutputSignal] && [regexp $buffer_masters [[$load getMaster] getName]]} {
            lappend next [[$load findITerm Y] getNet]
          }
        }
      }
      set pending $next
    }
    if {[llength $scan_in] != 1 || [llength $scan_out] != 1} {
      broken "chain $chain: ports '$scan_in' in and '$scan_out' out"
    }
    set also [expr {[llength $shared] > 0 ? ", its last flop also driving [join $shared {, }]" : ""}]
    tell chain [format "%s %s %d flops, %s to %s%s" $chain [dict get $chain_clocks $chain] [llength $names] [lindex $scan_in 0] [lindex $scan_out 0] $also]
  }

  # workload power from the sign-off record
  set record [open runs/signoff.csv]
  set record_name [setting INTEGRATION_RECORD_NAME tse]
  set power ""
  foreach line [split [read $record] \n] {
    lassign [split $line ,] name figure value
    if {$name eq $record_name && $figure eq "power_mw"} {
      set power $value
    }
  }
  close $record
  if {![string is double -strict $power]} {
    broken "runs/signoff.csv has no power_mw figure"
  }
  tell power [format "%.1f mW a block at TT on the workload run, %.0f mW for sixteen (sign-off record)" $power [expr {16 * $power}]]

  # latency of the bench, against twice the bound plus 40 cycles
  set bench_log [setting INTEGRATION_BENCH_LOG build/ci/bench/test=latency.log]
  if {![file exists $bench_log]} {
    broken "no bench log $bench_log"
  }
  set channel [open $bench_log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^BENCH PASS$} $text] || ![regexp -line {^FIGURE lanes (\d+)$} $text - lanes]} {
    broken "$bench_log has no pass or lane count"
  }
  foreach {size bound} {8 "" 16 12800 32 102400} {
    if {![regexp -line "^FIGURE cu${size}_latency (\\d+)\$" $text - cycles]} {
      broken "$bench_log gives no cu${size}_latency"
    }
    set limit [expr {$bound eq "" ? "none" : 2 * $bound / $lanes + 40}]
    tell latency "${size}x${size} $cycles cycles from the last beat at $lanes lanes, limit $limit"
  }

  # the macro's one view
  set macro_lib [lindex [dict get $corner_libs SS] end]
  set channel [open $macro_lib]
  set text [read $channel]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text - voltage] || ![regexp {nom_temperature\s*:\s*([\d.]+)} $text - temperature]} {
    broken "no nominal conditions in $macro_lib"
  }
  tell macro [format "%s is read at every corner, characterized at %g V and %g C only" [file tail $macro_lib] $voltage $temperature]
}

if {[llength $lines] == 0} {
  broken "no part of the report for corner $corner"
}
set channel [open $part_file w]
puts $channel [join $lines \n]
close $channel
