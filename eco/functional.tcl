source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow stage_report.tcl]
source [file join [file dirname [info script]] settings.tcl]

set eco_dir [setting ECO_FLOW_DIR build/eco/flow]
set cone_file [setting ECO_CONE [file join $eco_dir cone.tcl]]
file mkdir [file join $eco_dir reports]

# the routed block of release 1.0, with its extracted wires
set ::clock_tree_built 1
open_corners 9_eco
set_mode func
read_spef [file join $flow_dir 9_eco.spef]
foreach name {slots.tsv scan_chains.tsv} {
  file copy -force [file join $flow_dir $name] [file join $eco_dir $name]
}
set flow_dir $eco_dir
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_scenes 10_start {ss ff shift_ss shift_ff}
foreach scene {ff shift_ff} {
  with_output_to_variable text [list report_checks -scenes $scene -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -format end -slack_max $eco_function_hold_margin]
  puts [format "timing: %d ends of %s under %.1f ps of hold at the start" \
    [regexp -all -line {\((?:MET|VIOLATED)\)$} $text] $scene $eco_function_hold_margin]
}

# start state: every cell with its master, place and status
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus] \
    [$inst isDoNotTouch]]
}
puts "eco: [dict size $start] cells at the start, fill removed"

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc register_base {name} {
  return [regsub {\$[^$]*\$?$} $name {}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [register_base [plain_name $inst]] $inst
  }
}

# old cones: the changed registers' D nets back to registers, macros, clock
# gates and ports
source $cone_file
set old_cone [dict create]
set pending {}
foreach {name -} $cone_registers {
  if {![dict exists $registers $name]} {
    fail "no register $name in the start database"
  }
  set iterm [[dict get $registers $name] findITerm D]
  lappend pending [$iterm getNet]
  $iterm disconnect
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [is_register $inst] || [string match ICG* [$master getName]]
      || [dict exists $old_cone [$inst getName]]} {
    continue
  }
  dict set old_cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
}

# dead gates of the old cones, removed until every cell left drives a load
set removed {}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $old_cone {
    if {$name in $removed} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [load_count [$iterm getNet]]
      }
    }
    if {$loads == 0} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      lappend removed $name
      set changed 1
    }
  }
}
puts "eco: old cones hold [dict size $old_cone] cells, [llength $removed] removed as dead"

# boundary nets of the new cones
set touched [dict create]
set nets [dict create]
foreach {net kind source} $cone_boundary {
  switch $kind {
    cell {
      lassign $source name pin
      if {![dict exists $registers $name]} {
        fail "no boundary cell $name"
      }
      set iterm [[dict get $registers $name] findITerm $pin]
      set db_net [$iterm getNet]
      if {$db_net eq "NULL"} {
        set db_net [odb::dbNet_create $block ${eco_cell_prefix}[string map {. _ [ _ ] _} $name]_$pin]
        $iterm connect $db_net
      }
    }
    port {
      set db_net [[$block findBTerm $source] getNet]
      set loads [lmap iterm [$db_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set db_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    constant {
      set master [expr {$source ? $eco_tie_high : $eco_tie_low}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${eco_cell_prefix}tie_$source]
      set db_net [odb::dbNet_create $block ${eco_cell_prefix}constant_$source]
      [$tie findITerm [expr {$source ? "H" : "L"}]] connect $db_net
    }
  }
  dict set nets $net $db_net
  dict set touched [$db_net getName] 1
}

# new cones, named after the patched netlist's gates and nets
set added {}
foreach {name master connections} $cone_cells {
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create $block $db_master $eco_cell_prefix[string trim $name _]]
  lappend added $inst
  foreach {pin net} $connections {
    if {![dict exists $nets $net]} {
      dict set nets $net [odb::dbNet_create $block $eco_cell_prefix[string trim $net _]]
    }
    [$inst findITerm $pin] connect [dict get $nets $net]
    dict set touched [[dict get $nets $net] getName] 1
  }
}
foreach {name net} $cone_registers {
  if {![dict exists $nets $net]} {
    fail "the D net $net of $name comes from no cell of the cones"
  }
  [[dict get $registers $name] findITerm D] connect [dict get $nets $net]
}
puts "eco: [llength $added] cells added for the cones of [expr {[llength $cone_registers] / 2}] registers"

# new cells start at the mean of the placed cells that they connect
proc place_near_neighbours {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
  return 1
}

foreach round {1 2 3 4} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      place_near_neighbours $inst
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    fail "[$inst getName] has no placed neighbour"
  }
}

# spare cells: a group a unit, inputs on a tie cell of their own, outputs open
set spares {}
dict for {unit pattern} $spare_units {
  set xs {}
  set ys {}
  dict for {name inst} $registers {
    if {[regexp $pattern $name]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    fail "no register of unit $unit"
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $eco_tie_low] spare_${unit}_tie]
  set tie_net [odb::dbNet_create $block spare_${unit}_low]
  [$tie findITerm L] connect $tie_net
  set group [list $tie]
  foreach {master count} $spare_group {
    for {set index 0} {$index < $count} {incr index} {
      set kind [string tolower [lindex [split $master _] 0]]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${unit}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend group $inst
    }
  }
  foreach inst $group {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend spares {*}$group
  dict set touched [$tie_net getName] 1
  puts [format "eco: spare group %s of %d cells at (%.1f, %.1f)" $unit [llength $group] [um $x] [um $y]]
}

# only new cells move: every start cell is locked around the legalization
global_connect
set kept [dict filter $start script {name state} {expr {$name ni $removed}}]
dict for {name state} $kept {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name state} $kept {
  [$block findInst $name] setPlacementStatus [lindex $state 3]
}
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
check_placement -verbose

# the touched nets routed again, with every other wire kept
proc reroute {nets} {
  global_route -start_incremental
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

proc route_violations {file} {
  set violations 0
  if {[file exists $file]} {
    set channel [open $file]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  return $violations
}

proc extract {name} {
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef [file join $::flow_dir $name.spef]
  read_spef [file join $::flow_dir $name.spef]
}

reroute [dict keys $touched]
set drc_file [file join $eco_dir reports 10_cone_drc.rpt]
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1
puts "routing: [route_violations $drc_file] violations after routing the cones"
extract 10_cone
report_scenes 10_cone {ss ff shift_ss shift_ff}

# timing repair on the extracted wires; start cells keep their masters, so
# the repair can only add buffers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
dict for {name state} $start {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $eco_function_hold_margin {*}$hold_repair_options
repair_design
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend repaired $inst
  }
}
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] ni {NONE FIRM FIXED}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 3]
    $inst setDoNotTouch [lindex [dict get $start $name] 4]
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set touched [dict create]
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[[$iterm getInst] getMaster] getName]} {
      dict set touched [$net getName] 1
    }
  }
}
puts "eco: [llength $repaired] cells added by the repair, [dict size $touched] nets to route again"
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_file [file join $eco_dir reports 10_eco_drc.rpt]
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1
set violations [route_violations $drc_file]
puts "routing: $violations violations after the repair"

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# what changed against the start
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
}
set fills [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $fill_cells ? $inst : [continue]}}]]
puts "eco: [llength $removed] start cells removed, [llength $added] cone cells, [llength $spares] spare cells and\
  [llength $repaired] repair cells added, $resized resized, $moved moved; $fills fill cells"
set channel [open [file join $eco_dir reports 10_removed.txt] w]
puts $channel [join [lsort $removed] \n]
close $channel

# the slot report reads the settings again, which name the flow's folder
set slot_report_file [file join $eco_dir reports 9_eco_slots.tsv]
source [file join [file dirname [info script]] .. flow slot_report.tcl]
set flow_dir $eco_dir

if {[file normalize $::flow_dir] ne [file normalize $eco_dir]} {
  fail "the release's own folder would be written"
}

# the final stage keeps the flow's final names, so that the hand-off scripts
# read it unchanged
save_stage 9_eco 1
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $eco_dir 9_eco.v]
write_verilog [file join $eco_dir 9_eco_physical.v]
write_sdc -mode func [file join $eco_dir 9_eco_func.sdc]
write_sdc -mode shift [file join $eco_dir 9_eco_shift.sdc]
if {$violations > 0} {
  fail "$violations routing violations after the functional change"
}
if {$moved > 0 || $resized > 0} {
  fail "$moved start cells moved and $resized resized"
}

extract 9_eco
set worst_port [report_clock_tree {ss ff}]
electrical_violations
report_scenes 9_eco {ss ff shift_ss shift_ff}
report_timing_summary
report_design_area
report_cells
