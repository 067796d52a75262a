source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow stage_report.tcl]
source [file join [file dirname [info script]] settings.tcl]

set start_dir [setting METAL_START_DIR build/eco/flow]
set metal_dir [setting METAL_FLOW_DIR build/eco-1.2/flow]
set patched_netlist [setting METAL_NETLIST build/eco-1.2/synth/tse.v]
file mkdir [file join $metal_dir reports]

# the routed block of release 1.1, with its extracted wires
set ::clock_tree_built 1
set flow_dir $start_dir
open_corners 9_eco
set_mode func
read_spef [file join $flow_dir 9_eco.spef]
foreach name {slots.tsv scan_chains.tsv} {
  file copy -force [file join $flow_dir $name] [file join $metal_dir $name]
}
set flow_dir $metal_dir
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_scenes 11_start {ss ff shift_ss shift_ff}
set start_hold [dict create]
foreach scene {ff shift_ff} {
  dict set start_hold $scene [scene_slack $scene min]
}

# start state: every cell, fill and taps too
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus] \
    [$inst getOrient]]
}
puts "eco: [dict size $start] cells at the start, fill and taps included"

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc register_base {name} {
  return [regsub {\$[^$]*\$?$} $name {}]
}

proc net_name {net} {
  return [string map {\\ {}} [$net getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# what the patch search reads: ports as their own buffers drive them, register
# outputs, the changed register's cone and the spare cells
set dump [open [file join $metal_dir reports 11_start_cone.txt] w]
set port_nets [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  dict set port_nets [net_name $net] 1
  set driver [driver_of $net]
  lassign [expr {$driver eq "NULL" ? [list 0 0] : [[$driver getInst] getLocation]}] x y
  puts $dump "port [string map {\\ {}} [$bterm getName]] [net_name $net] $x $y"
}
set target NULL
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set base [register_base [plain_name $inst]]
  if {$base eq $metal_register} {
    set target $inst
  }
  lassign [$inst getLocation] x y
  foreach pin {Q QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      puts $dump "register $base $pin [net_name [$iterm getNet]] $x $y"
    }
  }
}
if {$target eq "NULL"} {
  fail "no register $metal_register in the start database"
}
set target_d [[$target findITerm D] getNet]
lassign [$target getLocation] target_x target_y
puts $dump "target $metal_register [net_name $target_d] $target_x $target_y"

set cone [dict create]
set pending [list $target_d]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $port_nets [net_name $net]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    fail "net [net_name $net] of the cone has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [is_register $inst] || [string match ICG* $master]
      || [dict exists $cone [$inst getName]]} {
    continue
  }
  set words [list cell [plain_name $inst] $master {*}[$inst getLocation]]
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend words in:[[$iterm getMTerm] getName]:[net_name $pin_net]
      lappend pending $pin_net
    } elseif {[$iterm isOutputSignal]} {
      lappend words out:[[$iterm getMTerm] getName]:[net_name $pin_net]
    }
  }
  dict set cone [$inst getName] $inst
  puts $dump [join $words]
}

# a spare is free while each input is on its group's tie net and its output is open
foreach inst [$block getInsts] {
  if {![regexp $spare_pattern [$inst getName] - group]} {
    continue
  }
  set free free
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${group}_low")} {
      set free used
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free used
    }
  }
  lassign [$inst getLocation] x y
  puts $dump "spare [$inst getName] [[$inst getMaster] getName] $group $x $y $free"
}
close $dump
puts "eco: [dict size $cone] cells in the start cone of $metal_register"

# the patch, from the patched synthesis's cone mapped onto the spare kinds
set cell_lefs [lmap name {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
  file join $platform_dir lef $name
}]
set patch_file [file join $metal_dir patch.tcl]
set search [exec python3 [file join [file dirname [info script]] patch.py] \
  [file join $metal_dir reports 11_start_cone.txt] $patched_netlist $patch_file \
  --lef {*}$cell_lefs --liberty {*}[dict get $corner_libs SS] --kinds {*}$spare_logic_kinds \
  --prefix $metal_cell_prefix 2>@1]
puts $search
source $patch_file

# the spares take the patch's logic; their unused inputs stay on the tie net
set touched [dict create]
foreach {name master out_pin out_net connections} $patch_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    fail "no spare $name of $master"
  }
  set tie [[$inst findITerm [lindex $connections 0]] getNet]
  dict set touched [$tie getName] 1
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block $out_net]
  [$inst findITerm $out_pin] connect $net
  dict set touched $out_net 1
}
foreach {name master out_pin out_net connections} $patch_cells {
  set inst [$block findInst $name]
  foreach {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail "no net $net_name for $name/$pin"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  $inst setDoNotTouch 1
  puts "eco: $name ($master) drives $out_net from $connections"
}

# the cut: the chosen pin leaves its old net for the patch's output
lassign $patch_cut cut_name cut_pin cut_old
set cut_inst [$block findInst $cut_name]
if {$cut_inst eq "NULL"} {
  set cut_inst [$block findInst [string map {[ \\[ ] \\]} $cut_name]]
}
if {$cut_inst eq "NULL"} {
  fail "no cell $cut_name to cut"
}
set cut_iterm [$cut_inst findITerm $cut_pin]
if {[net_name [$cut_iterm getNet]] ne $cut_old} {
  fail "$cut_name/$cut_pin is on [net_name [$cut_iterm getNet]], not $cut_old"
}
dict set touched [[$cut_iterm getNet] getName] 1
$cut_iterm disconnect
$cut_iterm connect [$block findNet $patch_driver]
puts "eco: $cut_name/$cut_pin moved from $cut_old to $patch_driver"

# only the touched nets are routed again; cells, fill and the grid stay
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

set touched_nets [lsort [dict keys $touched]]
puts "eco: [llength $touched_nets] nets to route again: [join $touched_nets {, }]"
reroute $touched_nets
set drc_file [file join $metal_dir reports 11_metal_drc.rpt]
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1
set violations [route_violations $drc_file]
puts "routing: $violations violations after routing the patch"
set channel [open [file join $metal_dir reports 11_rerouted.txt] w]
puts $channel [join $touched_nets \n]
close $channel

# what changed against the start: nothing but wires may
set moved 0
set resized 0
set changed_orient 0
set names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names $name 1
  if {![dict exists $start $name]} {
    fail "cell $name was added"
  }
  lassign [dict get $start $name] master x y status orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed [llength [lmap name [dict keys $start] {expr {[dict exists $names $name] ? [continue] : $name}}]]
puts "eco: [llength [$block getInsts]] cells, $removed removed, $resized resized, $moved moved"

# the slot report reads the settings again, which name the flow's folder
set slot_report_file [file join $metal_dir reports 9_eco_slots.tsv]
source [file join [file dirname [info script]] .. .. flow slot_report.tcl]
set flow_dir $metal_dir
if {[file normalize $::flow_dir] ne [file normalize $metal_dir]} {
  fail "the release's own folder would be written"
}

# the final stage keeps the flow's final names, so that the hand-off scripts
# read it unchanged
save_stage 9_eco 1
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $metal_dir 9_eco.v]
write_verilog [file join $metal_dir 9_eco_physical.v]
write_sdc -mode func [file join $metal_dir 9_eco_func.sdc]
write_sdc -mode shift [file join $metal_dir 9_eco_shift.sdc]
if {$violations > 0} {
  fail "$violations routing violations after the metal change"
}
if {$removed > 0 || $moved > 0 || $resized > 0} {
  fail "$removed start cells removed, $moved moved and $resized resized"
}

extract 9_eco
set worst_port [report_clock_tree {ss ff}]
electrical_violations
report_scenes 9_eco {ss ff shift_ss shift_ff}

# hold may not fall below the margin kept for sign-off, nor below the start's
foreach scene {ff shift_ff} {
  set hold [scene_slack $scene min]
  set floor [expr {min([dict get $start_hold $scene], $metal_hold_margin)}]
  puts [format "timing: %s hold %.1f ps, %.1f ps at the start" $scene $hold [dict get $start_hold $scene]]
  if {$hold < $floor} {
    fail [format "hold %.1f ps in %s after the change, under %.1f ps" $hold $scene $floor]
  }
}
foreach scene {ss ff} {
  foreach side {max min} {
    report_checks -scenes $scene -path_delay $side -to [$target getName]/D -fields {slew cap fanout} \
      > [file join $metal_dir reports 11_register_${scene}_$side.rpt]
    report_checks -scenes $scene -path_delay $side -through [get_nets $patch_driver] -fields {slew cap fanout} \
      > [file join $metal_dir reports 11_patch_${scene}_$side.rpt]
    puts [format "timing: %s %s slack %.1f ps through the patch" $scene $side \
      [get_property [lindex [find_timing_paths -scenes $scene -path_delay $side \
      -through [get_nets $patch_driver]] 0] slack]]
  }
}
report_timing_summary
report_design_area
report_cells
