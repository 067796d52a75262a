source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set stage [setting LAYOUT_HOLD_STAGE 9_eco]
set report_file [setting LAYOUT_HOLD_REPORT [file join $flow_dir reports ${stage}_hold.tsv]]
set ::clock_tree_built 1
open_corners $stage
set spef [file join $flow_dir $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# the repair names its hold buffers with this prefix
set hold_prefix hold
proc is_hold {inst} {
  return [string match $::hold_prefix* [$inst getName]]
}

# chains: each buffer whose input no hold buffer drives roots a tree of them
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc chain_of {root} {
  set buffers {}
  set ends {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    lappend buffers $inst
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend ends $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends $bterm
    }
  }
  return [list $buffers $ends]
}

# clock branch of a register: the leaf buffer that drives its clock pin and
# the clock gate above it, or none for the free tree
proc clock_branch {inst} {
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
    return [list "" free ""]
  }
  set leaf [driver_inst [$clock_pin getNet]]
  set leaf_name [expr {$leaf eq "" ? "port" : [plain_name $leaf]}]
  set gate free
  set cell $leaf
  while {$cell ne ""} {
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [plain_name $cell]
      break
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set cell [driver_inst [$input getNet]]
  }
  return [list $clock_pin $gate $leaf_name]
}

proc clock_arrival {scene iterm} {
  if {$iterm eq ""} {
    return ""
  }
  set pin [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
  return [pin_arrival $scene $pin]
}

# worst hold path to an end over both modes and corners, with the delay of
# the hold buffers on it
proc worst_hold {pin_name} {
  set worst ""
  foreach scene {ss ff shift_ss shift_ff} {
    set paths [find_timing_paths -to $pin_name -path_delay min -scenes $scene]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set chain 0.0
        set input ""
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set inst [$pin instance]
          if {$inst eq "NULL" || ![string match $::hold_prefix* [get_full_name $inst]]} {
            continue
          }
          if {[get_property $pin direction] eq "input"} {
            set input [get_property $point arrival]
          } elseif {$input ne ""} {
            set chain [expr {$chain + [get_property $point arrival] - $input}]
          }
        }
        set worst [list $scene $slack [get_full_name [get_property $path startpoint]] $chain]
      }
    }
  }
  return $worst
}

set port_instances [port_registers]
set residual_macros $res_buffers

proc end_class {end} {
  if {[string match *dbBTerm* $end]} {
    return output_port
  }
  set inst [$end getInst]
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  set pin [[$end getMTerm] getName]
  if {$master eq $::macro_cell} {
    if {$name in $::residual_macros} {
      return port_macro
    }
    return [expr {$pin in {ce_in we_in} ? "macro_control" : "macro_data"}]
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {$pin eq "SI"} {
    return scan_hop
  }
  if {$name in $::port_instances} {
    return port_register
  }
  return register
}

# every chain with its class, ends, launch and capture branches
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set source [driver_inst [$input getNet]]
  if {$source ne "" && [is_hold $source]} {
    continue
  }
  lassign [chain_of $inst] buffers ends
  # past other buffers or logic, the chain's ends are the timing ends in its fan-out
  set output [lindex [lmap iterm [[lindex $buffers end] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set ends {}
  foreach pin [get_fanout -from [get_pins [plain_name [lindex $buffers end]]/[[$output getMTerm] getName]] -endpoints_only] {
    if {[get_property $pin is_port]} {
      lappend ends [$block findBTerm [get_full_name $pin]]
    } else {
      set end_inst [$block findInst [get_full_name [$pin instance]]]
      lappend ends [$end_inst findITerm [get_property $pin lib_pin_name]]
    }
  }
  lappend chains [list $buffers $ends]
}

set total 0
set classes [dict create]
set pairs [dict create]
set table [open $report_file w]
puts $table "class\tchain\tbuffers\tend\tscene\tslack_ps\tslack_without_ps\tstart\tlaunch_gate\tlaunch_leaf\tcapture_gate\tcapture_leaf\tclock_difference_ps"
foreach chain $chains {
  lassign $chain buffers ends
  incr total [llength $buffers]
  if {[llength $ends] == 0} {
    fail "hold buffer [plain_name [lindex $buffers 0]] reaches no timing end"
  }
  set worst ""
  set class ""
  foreach candidate $ends {
    set candidate_class [end_class $candidate]
    if {$class eq ""} {
      set class $candidate_class
    } elseif {$candidate_class ne $class} {
      set class mixed
    }
    set name [expr {[string match *dbBTerm* $candidate] ? [$candidate getName] : "[plain_name [$candidate getInst]]/[[$candidate getMTerm] getName]"}]
    set hold [worst_hold $name]
    if {$hold ne "" && ($worst eq "" || [lindex $hold 1] < [lindex $worst 1])} {
      set worst $hold
      set end $candidate
      set end_name $name
    }
  }
  if {$worst eq ""} {
    fail "no hold path through [plain_name [lindex $buffers 0]]"
  }
  if {[string match *dbBTerm* $end]} {
    set capture [list "" port port]
  } else {
    set capture [clock_branch [$end getInst]]
  }
  lassign $worst scene slack start chain
  set launch [list "" port port]
  set difference ""
  if {[string first / $start] > 0} {
    set start_inst [$block findInst [file dirname $start]]
    if {$start_inst eq "NULL"} {
      fail "no instance for start point $start"
    }
    set launch [clock_branch $start_inst]
    set capture_arrival [clock_arrival $scene [lindex $capture 0]]
    set launch_arrival [clock_arrival $scene [lindex $launch 0]]
    if {$capture_arrival ne "" && $launch_arrival ne ""} {
      set difference [expr {$capture_arrival - $launch_arrival}]
    }
  }
  if {$class eq "register"} {
    if {[lindex $launch 2] eq [lindex $capture 2]} {
      set group "same leaf"
    } elseif {[lindex $launch 1] eq [lindex $capture 1]} {
      set group "same gate, other leaf"
    } else {
      set group "other gate"
    }
    dict lappend pairs $group [list [llength $buffers] $difference [lindex $launch 1] [lindex $capture 1] [expr {$slack - $chain}]]
  }
  dict lappend classes $class [list [llength $buffers] $difference $slack [expr {$slack - $chain}]]
  puts $table [join [list $class [plain_name [lindex $buffers 0]] [llength $buffers] $end_name $scene [format %.1f $slack] [format %.1f [expr {$slack - $chain}]] $start \
    [lindex $launch 1] [lindex $launch 2] [lindex $capture 1] [lindex $capture 2] \
    [expr {$difference eq "" ? "" : [format %.1f $difference]}]] \t]
}
close $table

proc median {values} {
  set values [lsort -real $values]
  if {[llength $values] == 0} {
    return ""
  }
  return [lindex $values [expr {[llength $values] / 2}]]
}

# an end is over-repaired when it would meet the repair margin without its chain
proc summary {label entries} {
  set buffers [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]
  set differences [lmap entry $entries {expr {[lindex $entry 1] eq "" ? [continue] : [lindex $entry 1]}}]
  set without [lmap entry $entries {lindex $entry end}]
  set over [llength [lmap value $without {expr {$value >= $::hold_margin ? $value : [continue]}}]]
  if {[llength $differences] == 0} {
    set text "no register launches"
  } else {
    set text [format "clock difference median %.1f ps, from %.1f to %.1f ps" [median $differences] \
      [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  }
  puts [format "hold: %-34s %5d buffers on %4d ends, %s, slack without the chain median %.1f ps, %d ends over-repaired" \
    $label $buffers [llength $entries] $text [median $without] $over]
}

puts "hold: $stage has $total hold buffers on [llength $chains] chains, each class by its worst hold end over both modes and corners"
foreach class [lsort [dict keys $classes]] {
  summary $class [dict get $classes $class]
}
foreach group [lsort [dict keys $pairs]] {
  summary "register, $group" [dict get $pairs $group]
}

# the gate pairs that take the most buffers
set gate_pairs [dict create]
foreach entry [expr {[dict exists $pairs "other gate"] ? [dict get $pairs "other gate"] : {}}] {
  lassign $entry count - launch_gate capture_gate
  dict incr gate_pairs "$launch_gate -> $capture_gate" $count
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $gate_pairs]
foreach {pair count} [lrange $ranked 0 19] {
  puts "hold: gate pair $pair, $count buffers"
}
puts "hold: table in $report_file"
