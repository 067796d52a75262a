# clock latency at each rising-edge register, midway between early and late,
# by scene: scene -> clock -> pin name -> ps; macros and clock gates are no sinks
proc pin_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
    return [expr {($early + $late) / 2.0}]
  }
  fail "no rising arrival at [get_full_name $pin] in scene $scene"
}

proc register_latencies {scenes} {
  set found [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    foreach scene $scenes {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
        dict set found $scene $clock $name [expr {($early + $late) / 2.0}]
      }
    }
  }
  return $found
}

# registers that launch to an output port or capture from an input port; the
# ports under case analysis start no path
proc port_registers {} {
  set names {}
  set quiet [concat [clock_ports] [dict keys $::case_ports]]
  foreach port [all_inputs] {
    if {[get_full_name $port] in $quiet} {
      continue
    }
    foreach end [get_fanout -from $port -endpoints_only] {
      if {![get_property $end is_port]} {
        lappend names [get_full_name [$end instance]]
      }
    }
  }
  foreach port [all_outputs] {
    foreach start [get_fanin -to $port -startpoints_only] {
      if {![get_property $start is_port]} {
        lappend names [get_full_name [$start instance]]
      }
    }
  }
  return [lsort -unique $names]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# spread of the tree, of the port registers about the mean, and of the lanes'
# means; the last figure of the returned list is the worst port register
proc report_clock_tree {scenes} {
  set latencies [register_latencies $scenes]
  set port_instances [port_registers]
  set lanes [dict create]
  set table [open [file join $::flow_dir slots.tsv]]
  gets $table
  while {[gets $table line] >= 0} {
    set name [lindex [split $line \t] 0]
    foreach pattern [list $::row_lanes $::column_lanes] {
      set match [regexp -inline $pattern $name]
      if {[llength $match] > 0} {
        dict set lanes $name [lindex $match 0]
      }
    }
  }
  close $table

  set worst_port 0.0
  dict for {scene clocks} $latencies {
    dict for {clock pins} $clocks {
      set values [dict values $pins]
      set average [mean $values]
      set port_gaps {}
      set lane_values [dict create]
      dict for {pin latency} $pins {
        set inst [file dirname $pin]
        if {$inst in $port_instances} {
          lappend port_gaps [expr {abs($latency - $average)}]
        }
        if {[dict exists $lanes $inst]} {
          dict lappend lane_values [dict get $lanes $inst] $latency
        }
      }
      set port_worst [expr {[llength $port_gaps] > 0 ? [tcl::mathfunc::max {*}$port_gaps] : 0.0}]
      set worst_port [expr {max($worst_port, $port_worst)}]
      puts [format "clocks: %s %s %d registers, latency mean %.1f ps, from %.1f to %.1f ps" $scene $clock \
        [llength $values] $average [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      puts [format "clocks: %s %s %d port registers, worst %.1f ps from the mean" $scene $clock \
        [llength $port_gaps] $port_worst]
      if {[dict size $lane_values] > 0} {
        set lane_means [lmap values [dict values $lane_values] {mean $values}]
        puts [format "clocks: %s %s %d lanes, lane means from %.1f to %.1f ps" $scene $clock \
          [dict size $lane_values] [tcl::mathfunc::min {*}$lane_means] [tcl::mathfunc::max {*}$lane_means]]
      }
    }
  }

  # macro latency against the mean
  foreach scene $scenes {
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set inst [$pin instance]
      if {[get_property $inst ref_name] ne $::macro_cell} {
        continue
      }
      set latency [pin_arrival $scene $pin]
      with_output_to_variable text [list report_arrival -scene $scene $pin]
      regexp {\((\S+) \^\)} $text - clock
      set average [mean [dict values [dict get $latencies $scene $clock]]]
      # and against the registers that launch into its inputs
      set inputs [get_pins -quiet [get_full_name $inst]/* -filter "direction == input"]
      set launches {}
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[string first / [get_full_name $start]] >= 0 && [get_full_name $start] ne [get_full_name $pin]} {
          lappend launches [pin_arrival $scene $start]
        }
      }
      set launch_text "no register launches into it"
      if {[llength $launches] > 0} {
        set launch_text [format "%.1f ps ahead of its %d launching registers" [expr {[mean $launches] - $latency}] [llength $launches]]
      }
      puts [format "clocks: %s %s macro %s at %.1f ps, %.1f ps ahead of the register mean, %s" $scene $clock \
        [get_full_name $inst] $latency [expr {$average - $latency}] $launch_text]
    }
  }

  # every input pin of the tree, buffers and gates with the registers
  set tree_pins {}
  foreach port [clock_ports] {
    foreach pin [get_fanout -from [get_ports $port]] {
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        lappend tree_pins $pin
      }
    }
  }
  foreach scene $scenes {
    set worst_slew 0.0
    set worst_pin ""
    foreach pin $tree_pins {
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "clocks: %s worst clock-pin slew %.1f ps at %s, over %d pins of the tree" $scene $worst_slew $worst_pin [llength $tree_pins]]
  }
  report_clock_skew
  report_clock_latency
  return $worst_port
}

# worst slack of a scene in ps, setup (max) or hold (min)
proc scene_slack {scene side} {
  with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -format end -group_path_count 1]
  set worst ""
  foreach {- slack} [regexp -all -inline -line {(-?[\d.]+) \((?:MET|VIOLATED)\)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "no $side paths in scene $scene"
  }
  return $worst
}

proc report_scenes {stage scenes} {
  foreach scene $scenes {
    foreach side {max min} {
      report_checks -scenes $scene -path_delay $side -group_path_count 1 -fields {slew cap fanout} \
        > [file join $::flow_dir reports ${stage}_${scene}_$side.rpt]
      report_checks -scenes $scene -path_delay $side -group_path_count 10 -format end
    }
    puts [format "timing: %s setup %.1f ps, hold %.1f ps" $scene [scene_slack $scene max] [scene_slack $scene min]]
  }
}

# cells by threshold voltage, fill and taps aside
proc report_cells {} {
  set counts [dict create L 0 SL 0 R 0]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::tap_cell || $master in $::fill_cells} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
      dict incr counts $vt
      incr cells
    }
  }
  set share [expr {double([dict get $counts SL]) / $cells}]
  puts [format "cells: %d, LVT %d, SLVT %d (%.1f%%), RVT %d" $cells [dict get $counts L] \
    [dict get $counts SL] [expr {100.0 * $share}] [dict get $counts R]]
  if {$share > $::slvt_limit} {
    fail [format "SLVT share %.1f%% over %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $::slvt_limit}]]
  }
}

# the router keeps its congestion markers in the database and writes them to
# the report, so the markers of an earlier route go before each new one; with
# no markers left there is no report
proc clear_congestion {report} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete $report
}

proc global_overflow {report} {
  set congested 0
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach {- excess} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
      incr congested
      incr overflow $excess
    }
    close $channel
  } elseif {[[ord::get_db_block] findMarkerCategory "Global route"] ne "NULL"} {
    fail "congestion markers stored, but no report $report"
  }
  puts "routing: overflow of $overflow tracks over $congested gcell edges"
  return $overflow
}

# slew, capacitance and fanout limits of Liberty and the SDC
# Sign-off holds the nets of constant ports to the limits too, which the
# timer skips under case analysis, so the count lifts it for a moment.
proc electrical_violations {} {
  dict for {port value} $::case_ports {
    unset_case_analysis [get_ports $port]
  }
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set fanouts [sta::max_fanout_violation_count]
  puts "electrical: $slews slew, $loads capacitance and $fanouts fanout violations"
  if {$slews + $loads + $fanouts > 0} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  dict for {port value} $::case_ports {
    set_case_analysis $value [get_ports $port]
  }
  return [expr {$slews + $loads + $fanouts}]
}

# depth and widest net of the scan enable tree, which must reach every scan
# enable pin
proc report_scan_enable_tree {} {
  set block [ord::get_db_block]
  set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
  set loads 0
  set buffers 0
  set depth 0
  set widest 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net level
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      } else {
        incr loads
      }
    }
    set depth [expr {max($depth, $level)}]
    set widest [expr {max($widest, $fanout)}]
  }
  set pins 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL" && ![spare_cell $inst]} {
      incr pins
    }
  }
  puts "scan: scan_en reaches $loads of $pins scan enable pins through $buffers buffers, $depth levels deep, at most $widest loads a net"
  if {$loads != $pins} {
    fail "scan_en misses [expr {$pins - $loads}] scan enable pins"
  }
}
