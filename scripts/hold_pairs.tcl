source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow stage_report.tcl]

proc input_file {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "no file named in $name"
  }
  set path [string trim $::env($name)]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name: $path is missing or empty"
  }
  return $path
}

set database [input_file HOLD_TRACE_DB]
set parasitics [input_file HOLD_TRACE_SPEF]
set constraints [input_file HOLD_TRACE_SDC]
set tree_names [input_file HOLD_TRACE_TREE_NAMES]
set route_names [input_file HOLD_TRACE_ROUTE_NAMES]
set output_dir [setting HOLD_TRACE_OUT ""]
if {$output_dir eq ""} {
  fail "no output folder named in HOLD_TRACE_OUT"
}
file mkdir $output_dir
set corner [string toupper [setting HOLD_TRACE_CORNER FF]]
set mode [setting HOLD_TRACE_MODE func]
set thresholds [setting HOLD_TRACE_THRESHOLDS {6 7 8}]

# one corner a session, since with several corners loaded the fast one
# takes the slow one's delays
if {![dict exists $corner_libs $corner]} {
  fail "no libraries for corner $corner"
}
read_libraries $corner
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
if {[sta::unit_scale time] != 1e-12} {
  fail "time unit [sta::unit_scale time] s, not 1 ps"
}

# the extraction goes in ahead of the constraints, so that the port budgets
# take their reference pin on the extracted wires, as the sign-off does
set ::clock_tree_built 1
read_spef $parasitics
utl::teeStringBegin
read_sdc $constraints
count_unmatched [utl::teeStringEnd]
if {$sdc_unmatched > 0} {
  fail "$sdc_unmatched names of $constraints match nothing in $database"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# drivers left out of the extraction are fine only on nets without a load
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] > 1} {
    incr bare
  }
}
if {$bare > 0} {
  fail "$bare driven nets of $database have no parasitics in $parasitics"
}

# the stage that inserted each hold buffer: the tree's, the route's, or else the ECO
set stages [dict create]
foreach {stage file} [list route $route_names tree $tree_names] {
  set channel [open $file]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set stages $name $stage
    }
  }
  close $channel
}
proc stage_of {name} {
  return [expr {[dict exists $::stages $name] ? [dict get $::stages $name] : "eco"}]
}

# hold chains, as the flow's hold report groups them
set hold_prefix hold
proc is_hold {inst} {
  return [string match $::hold_prefix* [$inst getName]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[plain_name $inst] has no output"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  fail "[plain_name $inst] has no input"
}

proc chain_of {root} {
  set buffers {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    lappend buffers $inst
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  return $buffers
}

# timing ends in the fan-out of a chain's last buffer
proc chain_ends {buffers} {
  set last [lindex $buffers end]
  set ends {}
  foreach pin [get_fanout -from [get_pins [plain_name $last]/[[[output_iterm $last] getMTerm] getName]] -endpoints_only] {
    if {[get_property $pin is_port]} {
      lappend ends [$::block findBTerm [get_full_name $pin]]
    } else {
      set inst [$::block findInst [get_full_name [$pin instance]]]
      lappend ends [$inst findITerm [get_property $pin lib_pin_name]]
    }
  }
  return $ends
}

set port_instances [port_registers]

proc end_class {end} {
  if {[string match *dbBTerm* $end]} {
    return output_port
  }
  set inst [$end getInst]
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  set pin [[$end getMTerm] getName]
  if {$master eq $::macro_cell} {
    if {$name in $::res_buffers} {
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

proc end_name {end} {
  if {[string match *dbBTerm* $end]} {
    return [$end getName]
  }
  return "[plain_name [$end getInst]]/[[$end getMTerm] getName]"
}

# clock path of a register: every cell from the port to its clock pin, the
# gate nearest the register and the leaf buffer
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc clock_path {inst} {
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  set net [$clock_pin getNet]
  if {[info exists ::clock_paths($net)]} {
    return [concat [list $clock_pin] $::clock_paths($net)]
  }
  set cells {}
  set cell [driver_inst $net]
  while {$cell ne ""} {
    set cells [linsert $cells 0 $cell]
    dict set ::tree_cells [plain_name $cell] [[$cell getMaster] getName]
    set input [clock_input $cell]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set cell [driver_inst [$input getNet]]
  }
  set gate ""
  set below 0
  foreach cell [lreverse $cells] {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate $cell
      break
    }
    incr below
  }
  set leaf [expr {[llength $cells] > 0 ? [plain_name [lindex $cells end]] : "port"}]
  set ::clock_paths($net) [list $gate $leaf [llength $cells] $below [lmap cell $cells {plain_name $cell}]]
  return [concat [list $clock_pin] $::clock_paths($net)]
}

# early and late rising arrival at a pin, by the clock that reaches it
proc arrivals {pin_name clock} {
  if {[info exists ::arrival_cache($pin_name)]} {
    return $::arrival_cache($pin_name)
  }
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin_name]]
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text - early late]} {
    fail "no rising arrival of $clock at $pin_name"
  }
  set ::arrival_cache($pin_name) [list $early $late]
  return [list $early $late]
}

proc pin_of {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc midway {arrivals} {
  return [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0}]
}

# The check reads slack = data - skew + crpr - library hold - uncertainty,
# with the launch clock early and the capture clock late. The nominal skew
# takes both midway between early and late, and splits at each side's gate
# output, or at the clock port for a register of the free tree.
proc path_figures {path} {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    return ""
  }
  set start_inst [$::block findInst [get_full_name [$start instance]]]
  if {[[$start_inst getMaster] isBlock]} {
    return ""
  }
  set end [get_property $path endpoint]
  set end_inst [$::block findInst [get_full_name [$end instance]]]
  set launch_clock [get_name [get_property $path startpoint_clock]]
  set capture_clock [get_name [get_property $path endpoint_clock]]
  set launch_path [clock_path $start_inst]
  set capture_path [clock_path $end_inst]
  if {$launch_path eq "" || $capture_path eq ""} {
    fail "no clock pin on [get_full_name [$start instance]] or [get_full_name [$end instance]]"
  }
  lassign $launch_path launch_pin launch_gate launch_leaf launch_cells launch_below launch_names
  lassign $capture_path capture_pin capture_gate capture_leaf capture_cells capture_below capture_names
  set common 0
  foreach launch_name $launch_names capture_name $capture_names {
    if {$launch_name ne $capture_name} {
      break
    }
    incr common
  }

  lassign [arrivals [pin_of $launch_pin] $launch_clock] launch launch_late
  lassign [arrivals [pin_of $capture_pin] $capture_clock] capture_early capture_late
  set capture [expr {[$path target_clk_arrival] * 1e12}]
  set arrival [expr {[$path data_arrival_time] * 1e12}]
  set required [expr {[$path data_required_time] * 1e12}]
  set hold [expr {[$path margin] * 1e12}]
  set crpr [expr {-[$path check_crpr] * 1e12}]
  set uncertainty [expr {$required - $capture - $hold + $crpr}]
  set slack [get_property $path slack]

  set launch_branch 0.0
  if {$launch_gate ne ""} {
    set launch_branch [midway [arrivals "[plain_name $launch_gate]/GCLK" $launch_clock]]
  }
  set capture_branch 0.0
  if {$capture_gate ne ""} {
    set capture_branch [midway [arrivals "[plain_name $capture_gate]/GCLK" $capture_clock]]
  }
  set nominal [expr {($capture_early + $capture_late - $launch - $launch_late) / 2.0}]

  # hold buffers on the path and their delay, input to output
  set chain 0.0
  set count 0
  set input ""
  set first [lindex [get_property $path points] 0]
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
      incr count
    }
  }

  set data [expr {$arrival - $launch}]
  set skew [expr {$capture - $launch}]
  set check [expr {$data - $skew + $crpr - $hold - $uncertainty - $slack}]
  if {abs($check) > 0.05} {
    fail [format "figures of the path to %s miss its slack by %.3f ps" [get_full_name $end] $check]
  }
  return [dict create \
    start [get_full_name [$start instance]] end [get_full_name $end] \
    launch_clock $launch_clock capture_clock $capture_clock \
    launch_gate [expr {$launch_gate eq "" ? "free" : [plain_name $launch_gate]}] launch_leaf $launch_leaf \
    capture_gate [expr {$capture_gate eq "" ? "free" : [plain_name $capture_gate]}] capture_leaf $capture_leaf \
    launch $launch capture $capture skew $skew crpr $crpr nominal $nominal \
    above [expr {$capture_branch - $launch_branch}] below [expr {$nominal - ($capture_branch - $launch_branch)}] \
    clock_to_output [expr {[get_property $first arrival] - $launch}] data $data chain $chain path_buffers $count \
    data_without [expr {$data - $chain}] hold $hold uncertainty $uncertainty \
    slack $slack slack_without [expr {$slack - $chain}] \
    launch_cells $launch_cells capture_cells $capture_cells launch_below $launch_below capture_below $capture_below \
    common $common]
}

set figure_columns {start end launch_clock capture_clock launch_gate launch_leaf capture_gate capture_leaf
  launch capture skew crpr nominal above below clock_to_output data chain path_buffers data_without hold uncertainty
  slack slack_without launch_cells capture_cells launch_below capture_below common}

proc figure_row {figures} {
  set row {}
  foreach column $::figure_columns {
    set value [dict get $figures $column]
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    lappend row $value
  }
  return $row
}

proc worst_path {pin_name} {
  return [lindex [find_timing_paths -to $pin_name -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
}

# the tree above every register clock pin
set tree_cells [dict create]
set depths {}
set depths_below {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set path [clock_path $inst]
  if {$path eq ""} {
    fail "no clock net at [get_full_name $pin]"
  }
  lappend depths [lindex $path 3]
  lappend depths_below [lindex $path 4]
}

# every chain, by the class of its ends
set chains {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set source [driver_inst [[input_iterm $inst] getNet]]
  if {$source ne "" && [is_hold $source]} {
    continue
  }
  set buffers [chain_of $inst]
  incr total [llength $buffers]
  set ends [chain_ends $buffers]
  if {[llength $ends] == 0} {
    fail "hold buffer [plain_name $inst] reaches no timing end"
  }
  set class ""
  foreach end $ends {
    set end_class [end_class $end]
    set class [expr {$class eq "" || $class eq $end_class ? $end_class : "mixed"}]
  }
  lappend chains [list $buffers $ends $class]
}
if {$total == 0} {
  fail "no hold buffers in $database"
}

# register chains: the worst end of each, with and without the chain
set chain_file [file join $output_dir chains_$mode.tsv]
set table [open $chain_file w]
puts $table [join [concat {chain buffers tree_buffers route_buffers eco_buffers} $figure_columns] \t]
set chain_rows {}
set class_buffers [dict create]
foreach entry $chains {
  lassign $entry buffers ends class
  dict incr class_buffers $class [llength $buffers]
  if {$class ne "register"} {
    continue
  }
  set worst ""
  foreach end $ends {
    set path [worst_path [end_name $end]]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    fail "no hold path through [plain_name [lindex $buffers 0]]"
  }
  set figures [path_figures $worst]
  if {$figures eq ""} {
    fail "the worst hold path through [plain_name [lindex $buffers 0]] starts at no register"
  }
  set names [lmap buffer $buffers {plain_name $buffer}]
  dict set figures buffers [llength $buffers]
  foreach stage {tree route eco} {
    dict set figures ${stage}_buffers [llength [lmap name $names {expr {[stage_of $name] eq $stage ? $name : [continue]}}]]
  }
  lappend chain_rows $figures
  puts $table [join [concat [list [lindex $names 0] [llength $buffers]] [lmap stage {tree route eco} {dict get $figures ${stage}_buffers}] \
    [figure_row $figures]] \t]
}
close $table

# every register end, worst path first
set end_file [file join $output_dir ends_$mode.tsv]
set table [open $end_file w]
puts $table [join $figure_columns \t]
set end_rows {}
set seen [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    continue
  }
  set inst [$block findInst [get_full_name [$end instance]]]
  set iterm [$inst findITerm [get_property $end lib_pin_name]]
  if {[end_class $iterm] ne "register" || [dict exists $seen [get_full_name $end]]} {
    continue
  }
  dict set seen [get_full_name $end] 1
  set figures [path_figures $path]
  if {$figures eq ""} {
    continue
  }
  lappend end_rows $figures
  puts $table [join [figure_row $figures] \t]
}
close $table
if {[llength $end_rows] == 0} {
  fail "no hold path between registers in $database"
}

proc percentile {values share} {
  if {[llength $values] == 0} {
    return 0.0
  }
  set values [lsort -real $values]
  return [lindex $values [expr {min([llength $values] - 1, int($share * [llength $values]))}]]
}

proc column {rows name} {
  return [lmap row $rows {dict get $row $name}]
}

proc spread {values} {
  return [format "median %.1f, 10%% %.1f, 90%% %.1f ps" [percentile $values 0.5] [percentile $values 0.1] [percentile $values 0.9]]
}

# gate pairs: ends, the chains' ends and buffers, and the ends short of each threshold
set pairs [dict create]
foreach row $end_rows {
  dict lappend pairs "[dict get $row launch_gate] -> [dict get $row capture_gate]" $row
}
set chain_pairs [dict create]
foreach row $chain_rows {
  dict lappend chain_pairs "[dict get $row launch_gate] -> [dict get $row capture_gate]" $row
}
set pair_file [file join $output_dir pairs_$mode.tsv]
set table [open $pair_file w]
puts $table [join [concat {launch_gate capture_gate ends chain_ends buffers tree_buffers route_buffers eco_buffers} \
  [lmap threshold $thresholds {string cat short_of_$threshold}] \
  {skew_median nominal_median above_median below_median crpr_median data_without_median slack_without_median launch_below capture_below common}] \t]
set ranked {}
dict for {pair rows} $pairs {
  set short_counts {}
  foreach threshold $thresholds {
    lappend short_counts [llength [lmap value [column $rows slack_without] {expr {$value < $threshold ? $value : [continue]}}]]
  }
  set chain_rows_here [expr {[dict exists $chain_pairs $pair] ? [dict get $chain_pairs $pair] : {}}]
  set buffers [tcl::mathop::+ 0 {*}[column $chain_rows_here buffers]]
  set by_stage [lmap stage {tree route eco} {tcl::mathop::+ 0 {*}[column $chain_rows_here ${stage}_buffers]}]
  lassign [split [string map {" -> " \t} $pair] \t] launch_gate capture_gate
  lappend ranked [list $pair $buffers [lindex $short_counts end] $by_stage]
  puts $table [join [concat [list $launch_gate $capture_gate [llength $rows] [llength $chain_rows_here] $buffers] $by_stage $short_counts \
    [lmap name {skew nominal above below crpr data_without slack_without} {format %.1f [percentile [column $rows $name] 0.5]}] \
    [lmap name {launch_below capture_below common} {percentile [column $rows $name] 0.5}]] \t]
}
close $table

# summary
set name [setting HOLD_TRACE_LABEL [file tail [file dirname [file dirname $database]]]]
puts [format "hold-trace: %s at %s in %s, worst hold slack between registers %.2f ps" $name $corner $mode \
  [tcl::mathfunc::min {*}[column $end_rows slack]]]
puts "hold-trace: $total hold buffers, by class [lsort -stride 2 [dict get $class_buffers]]"
set gates [llength [lmap master [dict values $tree_cells] {expr {[string match ICG* $master] ? $master : [continue]}}]]
puts [format "hold-trace: clock tree of %d cells above %d register clock pins, %d of them gates; %s cells deep, %s below the gate, median" \
  [dict size $tree_cells] [llength $depths] $gates [percentile $depths 0.5] [percentile $depths_below 0.5]]
set by_stage [lmap stage {tree route eco} {tcl::mathop::+ {*}[column $chain_rows ${stage}_buffers]}]
puts [format "hold-trace: register chains %d buffers on %d ends, %d inserted with the tree, %d at global route, %d in the ECO" \
  [tcl::mathop::+ {*}[column $chain_rows buffers]] [llength $chain_rows] {*}$by_stage]
foreach figure {skew nominal crpr data_without slack_without} {
  puts [format "hold-trace: register chains %-13s %s" $figure [spread [column $chain_rows $figure]]]
}
set bands [concat [list -1e9 0] $thresholds [list 10 1e9]]
for {set index 0} {$index < [llength $bands] - 1} {incr index} {
  set low [lindex $bands $index]
  set high [lindex $bands $index+1]
  set rows [lmap row $chain_rows {expr {[dict get $row slack_without] >= $low && [dict get $row slack_without] < $high ? $row : [continue]}}]
  set text [expr {$low < -1e8 ? "below $high" : ($high > 1e8 ? "$low and over" : "$low to $high")}]
  puts [format "hold-trace: register chains without the chain %-13s ps: %4d ends, %4d buffers (%d tree, %d route, %d ECO)" \
    $text [llength $rows] [tcl::mathop::+ 0 {*}[column $rows buffers]] \
    {*}[lmap stage {tree route eco} {tcl::mathop::+ 0 {*}[column $rows ${stage}_buffers]}]]
}

set register_rows [lmap row $end_rows {expr {[dict get $row launch_clock] eq [dict get $row capture_clock] ? $row : [continue]}}]
puts "hold-trace: [llength $register_rows] ends between registers of one clock"
foreach figure {skew nominal crpr data_without} {
  puts [format "hold-trace: all ends %-13s %s" $figure [spread [column $register_rows $figure]]]
}
set margins [lmap row $register_rows {expr {[dict get $row data_without] - [dict get $row skew] + [dict get $row crpr]}}]
puts [format "hold-trace: all ends data less skew after crpr %s" [spread $margins]]
foreach threshold $thresholds {
  set short [lmap row $register_rows {expr {[dict get $row slack_without] < $threshold ? $row : [continue]}}]
  set other [llength [lmap row $short {expr {[dict get $row launch_gate] ne [dict get $row capture_gate] ? $row : [continue]}}]]
  puts [format "hold-trace: all ends short of %s ps without hold buffers: %d, %d of them between gates" $threshold [llength $short] $other]
}

# where the two clock paths of the short ends part, in cells from the port
set short_rows [lmap row $register_rows {expr {[dict get $row slack_without] < [lindex $thresholds end] ? $row : [continue]}}]
set parting [dict create]
foreach row $short_rows {
  dict incr parting [dict get $row common]
}
puts "hold-trace: ends short of [lindex $thresholds end] ps by the cells their clock paths share: [lsort -integer -stride 2 $parting]"
foreach figure {crpr nominal data_without} {
  puts [format "hold-trace: ends short of %s ps %-13s %s" [lindex $thresholds end] $figure [spread [column $short_rows $figure]]]
}

foreach entry [lrange [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 $ranked]] 0 11] {
  lassign $entry pair buffers short_count by_stage
  set rows [dict get $pairs $pair]
  puts [format "hold-trace: pair %s, %d ends, %d short of %s ps, %d buffers (%s), %d cells shared, skew %.1f ps, crpr %.1f, nominal %.1f (%.1f above the gates, %.1f below), data %.1f ps" \
    $pair [llength $rows] $short_count [lindex $thresholds end] $buffers [join $by_stage /] [percentile [column $rows common] 0.5] [percentile [column $rows skew] 0.5] \
    [percentile [column $rows crpr] 0.5] [percentile [column $rows nominal] 0.5] \
    [percentile [column $rows above] 0.5] [percentile [column $rows below] 0.5] [percentile [column $rows data_without] 0.5]]
}

# the same ends in another layout's table, matched by name
set compare_file [setting HOLD_TRACE_COMPARE ""]
if {$compare_file ne ""} {
  set channel [open [input_file HOLD_TRACE_COMPARE]]
  set header [split [gets $channel] \t]
  set other [dict create]
  while {[gets $channel line] >= 0} {
    set row [dict create]
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    dict set other [dict get $row end] $row
  }
  close $channel
  if {[dict size $other] == 0} {
    fail "no ends in $compare_file"
  }
  set matched [lmap row $short_rows {expr {[dict exists $other [dict get $row end]] ? $row : [continue]}}]
  set both [llength [lmap row $matched {expr {[dict get $other [dict get $row end] slack_without] < [lindex $thresholds end] ? $row : [continue]}}]]
  puts [format "hold-trace: against %s, %d of the %d ends short of %s ps matched, %d of them short there too; medians there, here and of the change:" \
    $compare_file [llength $matched] [llength $short_rows] [lindex $thresholds end] $both]
  foreach figure {slack_without data_without clock_to_output skew nominal crpr hold launch capture common} {
    set there [lmap row $matched {dict get $other [dict get $row end] $figure}]
    set here [lmap row $matched {dict get $row $figure}]
    set change [lmap a $there b $here {expr {$b - $a}}]
    puts [format "hold-trace: matched %-15s %7.1f %7.1f %7.1f" $figure \
      [percentile $there 0.5] [percentile $here 0.5] [percentile $change 0.5]]
  }
}

puts "hold-trace: tables $chain_file, $end_file, $pair_file"
