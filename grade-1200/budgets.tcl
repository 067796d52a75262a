source [file join [file dirname [info script]] .. flow common.tcl]

set odb_file [setting BUDGET_ODB build/eco-1.2/flow/9_eco.odb]
set spef_file [setting BUDGET_SPEF build/eco-1.2/flow/9_eco.spef]
set sdc_files [setting BUDGET_SDC constraints/func.sdc]
set mode [setting BUDGET_MODE func]
set table_file [setting BUDGET_TABLE build/tse-1200/budgets/func_base.tsv]
set path_file [file rootname $table_file].rpt
set grade_table [setting BUDGET_GRADE ""]
set shift_tables [setting BUDGET_SHIFT ""]
set report_file [setting BUDGET_REPORT build/tse-1200/budgets/budgets.rpt]

foreach input [concat $odb_file $spef_file $sdc_files $grade_table $shift_tables] {
  if {![file exists $input]} {
    fail "no input $input"
  }
}
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}

# parasitics before the constraints, as sign-off reads them
set ::clock_tree_built 1
read_libraries SS
read_db $odb_file
read_spef $spef_file
read_constraints
if {$sdc_unmatched > 0} {
  fail "$sdc_unmatched names of $sdc_files match nothing"
}
set period [expr {[get_property [get_clocks clk] period]}]
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "timing: %s at clk %.0f ps, worst setup slack %.1f ps at SS" $mode $period $worst_setup]

proc ps {value} {
  return [format %.1f $value]
}

# the worst path to each end, over the queries of a class
proc class_ends {side queries} {
  set ends [dict create]
  foreach query $queries {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$query] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $end] || $slack < [lindex [dict get $ends $end] 1]} {
        dict set ends $end [list $path $slack]
      }
    }
  }
  return $ends
}

proc worst_of {ends} {
  set worst ""
  dict for {end entry} $ends {
    if {$worst eq "" || [lindex $entry 1] < [lindex $worst 1]} {
      set worst $entry
    }
  }
  return [lindex $worst 0]
}

proc start_object {pin} {
  if {[get_property $pin is_port]} {
    return [get_ports [get_full_name $pin]]
  }
  return [$pin instance]
}

# worst setup slack of the register's own paths, in or out, or empty for a port or macro
proc register_slack {direction pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set inst [$pin instance]
  if {[get_property $inst is_macro] || ![get_property $inst is_sequential]} {
    return ""
  }
  set paths [find_timing_paths -path_delay max -$direction $inst]
  if {[llength $paths] == 0} {
    return ""
  }
  return [ps [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

# slack at the path's end with each LVT cell of the path in its SLVT twin; the
# swap is made in this session only and undone at once
proc slvt_slack {path} {
  set swapped {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    if {[regexp {^(.*)_ASAP7_75t_L$} $cell - base]} {
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {[llength $twin] > 0} {
        lappend swapped [list $inst [get_lib_cells */$cell]]
        replace_cell $inst [lindex $twin 0]
      }
    }
  }
  set slack [get_property [lindex [find_timing_paths -path_delay max -to [get_property $path endpoint]] 0] slack]
  foreach entry $swapped {
    replace_cell {*}$entry
  }
  return $slack
}

# launch, data and capture terms of a path, from its points and its report
proc path_stages {class side path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  with_output_to_variable text [list report_checks -path_delay $side -from [start_object $start] -to $end \
    -fields {slew cap fanout} -digits 2]
  puts $::paths "class: $class\n$text"
  set launch 0.0
  set capture 0.0
  set input 0.0
  set output 0.0
  set pessimism 0.0
  set check 0.0
  set latencies [regexp -all -inline -line {(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]
  if {[llength $latencies] >= 4} {
    set launch [lindex $latencies 1]
    set capture [lindex $latencies 3]
  }
  regexp -line {(-?[\d.]+)\s+-?[\d.]+\s+\S\s+input external delay} $text - input
  regexp -line {(-?[\d.]+)\s+-?[\d.]+\s+output external delay} $text - output
  regexp -line {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text - pessimism
  regexp -line {(-?[\d.]+)\s+-?[\d.]+\s+library (?:setup|hold) time} $text - check
  if {![regexp -line {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text - reported]} {
    fail "no path from [get_full_name $start] to [get_full_name $end] in the report"
  }
  set slack [get_property $path slack]
  if {abs($reported - $slack) > 0.02} {
    fail "report of [get_full_name $end] reads $reported ps, the path $slack ps"
  }

  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set arrival [get_property $path arrival]
  set cells 0
  set slvt 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
      if {[string match *_SL [get_property [$pin instance] ref_name]]} {
        incr slvt
      }
    }
  }
  set data [expr {$arrival - $launch - $input}]
  set head [expr {$first - $launch - $input}]
  set logic [expr {$arrival - $first}]
  return [list [get_full_name $start] [get_full_name $end] [ps $slack] [ps $launch] [ps $input] [ps $head] $cells $slvt \
    [ps $logic] [ps $data] [ps $capture] [ps $pessimism] [ps [expr {abs($check)}]] [ps [expr {abs($output)}]] \
    [register_slack to $start] [register_slack from $end] \
    [expr {$side eq "max" ? [ps [slvt_slack $path]] : ""}]]
}

# classes: each a list of path queries
set macros [get_cells -filter "ref_name == $macro_cell" *]
set residual_inputs [get_ports {res_valid res_hdr res_data[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set lane_pattern {u_row.lane[*].u_lane u_col.group[*].lane[*].u_lane}
set cost_lanes {u_cost.lane[*].u_lane}
if {$mode eq "func"} {
  set classes [dict create \
    "sram read" [list [list -from $macros]] \
    "accumulators" [list [list -to [get_cells [lmap lane $lane_pattern {string cat $lane .accumulator*}]]]] \
    "residual ports" [list [list -from $residual_inputs] [list -to [get_ports res_ready]]] \
    "decision ports" [list [list -from [get_ports dec_ready]] [list -to [get_ports {dec_valid dec_data[*]}]]] \
    "reset and scan ports" [list [list -from [get_ports rst_n]] [list -from $scan_inputs] [list -to $scan_outputs]] \
    "cost reconstruction" [list [list -to [get_cells {u_cost.lane[*].u_lane.reconstruction*}]]] \
    "lane products" [list [list -to [get_cells [concat [lmap lane [concat $lane_pattern $cost_lanes] \
      {string cat $lane .product*}] u_sec.product*]]]]]
  set sides [dict create max [dict keys $classes]]
} else {
  set scan_hops [get_pins -filter "direction == input" */SI]
  set classes [dict create \
    "scan shift" [list [list -to $scan_hops] [list -from $scan_inputs] [list -to $scan_outputs]] \
    "shift mode" [list {}]]
  set sides [dict create max [dict keys $classes] min [dict keys $classes]]
}

file mkdir [file dirname $table_file]
set table [open $table_file w]
set paths [open $path_file w]
puts $paths "generated by grade-1200/budgets.tcl: worst path of each class, $mode at clk [ps $period] ps, SS"
puts $table "# generated by grade-1200/budgets.tcl: $mode at clk [ps $period] ps, SS, $odb_file with $spef_file and $sdc_files"
puts $table "session\t$mode\t[ps $period]\t[ps $worst_setup]"
dict for {side names} $sides {
  foreach class $names {
    set ends [class_ends $side [dict get $classes $class]]
    if {[dict size $ends] == 0} {
      fail "no $side paths in class $class"
    }
    dict for {end entry} $ends {
      lassign $entry path slack
      puts $table [join [list end $side $class $end [get_full_name [get_property $path startpoint]] [ps $slack]] \t]
    }
    set stages [path_stages $class $side [worst_of $ends]]
    puts $table [join [list path $side $class {*}$stages] \t]
    puts [format "timing: %s %s, %d ends, worst %s ps from %s to %s" $class $side [dict size $ends] [lindex $stages 2] \
      [lindex $stages 0] [lindex $stages 1]]
  }
}

# every end, for the ends that no class holds
if {$mode eq "func"} {
  set every [class_ends max {{}}]
  dict for {end entry} $every {
    lassign $entry path slack
    puts $table [join [list end max every $end [get_full_name [get_property $path startpoint]] [ps $slack]] \t]
  }
  puts "timing: [dict size $every] ends in all"
}
puts "budgets: table in $table_file, paths in $path_file"
if {$grade_table eq ""} {
  close $table
  close $paths
  exit 0
}

# the grade's sessions against this one
proc read_table {file} {
  set channel [open $file]
  set session ""
  set ends [dict create]
  set worst_paths [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      session {
        set session [lrange $fields 1 end]
      }
      end {
        lassign $fields - side class end start slack
        dict set ends $side $class $end [list $start $slack]
      }
      path {
        dict set worst_paths [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end]
      }
      default {
        if {![string match #* $line]} {
          fail "unparsed line in $file: $line"
        }
      }
    }
  }
  close $channel
  if {$session eq ""} {
    fail "no session line in $file"
  }
  return [dict create session $session ends $ends paths $worst_paths]
}

proc class_rows {data side class} {
  if {![dict exists $data ends $side $class] || ![dict exists $data paths $side $class]} {
    fail "class $class has no $side paths in [lindex [dict get $data session] 0] at [lindex [dict get $data session] 1] ps"
  }
  return [dict get $data ends $side $class]
}

proc below {rows limit} {
  return [dict filter $rows script {end entry} {expr {[lindex $entry 1] < $limit}}]
}

proc worst_row {rows} {
  return [tcl::mathfunc::min {*}[lmap entry [dict values $rows] {lindex $entry 1}]]
}

proc signed {value} {
  return [format %+.1f $value]
}

close $table
set base [read_table $table_file]
set grade [read_table $grade_table]
lassign [dict get $grade session] grade_mode grade_period grade_worst
if {$grade_mode ne "func" || $grade_period >= $period} {
  fail "$grade_table is no func session at a shorter period than $period ps"
}
set margin [expr {$period - $grade_period}]
set base_label [format %.0f $period]
set grade_label [format %.0f $grade_period]
if {[llength $shift_tables] != 2} {
  fail "two shift tables wanted, the block's and the grade's, not [llength $shift_tables]"
}
set shifts [lmap file $shift_tables {read_table $file}]

set report [open $report_file w]
puts $report "generated by grade-1200/budgets.tcl from $odb_file and $spef_file, SS, one session for each constraint set"
puts $report ""
puts $report "sessions"
foreach file [concat $table_file $grade_table $shift_tables] data [concat [list $base $grade] $shifts] {
  lassign [dict get $data session] session_mode session_period session_worst
  puts $report [format "  %-5s clk %7.1f ps  worst setup %+7.1f ps  %s" $session_mode $session_period $session_worst $file]
}
puts $report [format "margin %.1f ps, the difference of the clk periods" $margin]

# classes of the functional mode
set class_ends_below [dict create]
puts $report ""
puts $report "classes (slack in ps; budget is the data delay that the worst path may use at $grade_label ps)"
puts $report [join {class ends_below_margin_at_base worst_at_base ends_below_0_at_grade worst_at_grade data_delay budget_at_grade} \t]
foreach class [dict keys $classes] {
  set base_rows [class_rows $base max $class]
  set grade_rows [class_rows $grade max $class]
  set base_below [below $base_rows $margin]
  dict set class_ends_below $class [dict keys $base_below]
  set grade_path [dict get $grade paths max $class]
  set data [lindex $grade_path 9]
  set grade_slack [worst_row $grade_rows]
  set row [list $class [dict size $base_below] [signed [worst_row $base_rows]] [dict size [below $grade_rows 0]] \
    [signed $grade_slack] [ps $data] [ps [expr {$data + $grade_slack}]]]
  puts $report [join $row \t]
  puts "budgets: [join $row {, }]"
}

# ends below the margin that no class holds, by register group
set other [dict create]
dict for {end entry} [below [dict get $base ends max every] $margin] {
  set held 0
  dict for {class names} $class_ends_below {
    if {$end in $names} {
      set held 1
    }
  }
  if {!$held} {
    dict set other $end $entry
  }
}
set grade_every [dict get $grade ends max every]
set groups [dict create]
dict for {end entry} $other {
  if {![dict exists $grade_every $end]} {
    fail "$end is not timed in $grade_table"
  }
  set group [regsub -all {\[\d+\]} [regsub {\$[^/]*} $end {}] {[*]}]
  dict lappend groups $group [list [lindex $entry 1] [lindex [dict get $grade_every $end] 1] $end]
}
puts $report ""
puts $report "ends below the margin at $base_label ps in no class, by group"
puts $report [join {group ends worst_at_base worst_at_grade data_delay budget_at_grade} \t]
if {[dict size $groups] == 0} {
  puts $report "none"
}
set group_paths [dict create]
foreach group [lsort [dict keys $groups]] {
  set values [lsort -real -index 0 [dict get $groups $group]]
  lassign [lindex $values 0] base_slack - end
  set grade_slack [tcl::mathfunc::min {*}[lmap value $values {lindex $value 1}]]
  set stages [path_stages $group max [lindex [dict get $every $end] 0]]
  dict set group_paths $group $stages
  set data [lindex $stages 9]
  set row [list $group [llength $values] [signed $base_slack] [signed $grade_slack] [ps $data] \
    [ps [expr {$data + [lindex [dict get $grade_every $end] 1]}]]]
  puts $report [join $row \t]
  puts "budgets: other [join $row {, }]"
}

# worst paths, stage by stage
set stage_columns {start end slack launch_latency input_delay start_delay cells slvt_cells logic_delay data_delay \
  capture_latency pessimism setup output_delay slack_into_start slack_from_end slack_all_slvt}
puts $report ""
puts $report "worst paths (ps)"
puts $report [join [concat class constraints $stage_columns] \t]
foreach class [dict keys $classes] {
  foreach data [list $base $grade] label [list $base_label $grade_label] {
    puts $report [join [concat [list $class $label] [dict get $data paths max $class]] \t]
  }
}
dict for {group stages} $group_paths {
  puts $report [join [concat [list $group $base_label] $stages] \t]
}

# scan shift at 10 ns, setup and hold
puts $report ""
puts $report "shift mode at SS (slack in ps)"
puts $report [join {class side constraints ends worst start end} \t]
foreach class {"scan shift" "shift mode"} {
  foreach side {max min} {
    foreach data $shifts label [list $base_label $grade_label] {
      lassign [dict get $data session] session_mode
      if {$session_mode ne "shift"} {
        fail "a shift table holds mode $session_mode"
      }
      set rows [class_rows $data $side $class]
      set worst [dict get $data paths $side $class]
      puts $report [join [list $class [expr {$side eq "max" ? "setup" : "hold"}] $label [dict size $rows] \
        [signed [worst_row $rows]] [lindex $worst 0] [lindex $worst 1]] \t]
    }
  }
}
close $report
close $paths
puts "budgets: report in $report_file"
