source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set ::clock_tree_built 1
open_corners 8_route
set_mode func
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc extracted_timing {} {
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef [file join $::flow_dir 9_eco.spef]
  read_spef [file join $::flow_dir 9_eco.spef]
  port_budgets_on_extracted
}

# the port budgets' reference pin is chosen when the SDC is read, so it is read
# again once the extracted wires are in
proc port_budgets_on_extracted {} {
  if {$::port_reference_after_parasitics} {
    read_modes
  }
}

proc worst_of_scenes {} {
  set setup [tcl::mathfunc::min {*}[lmap scene {ss ff shift_ss shift_ff} {scene_slack $scene max}]]
  set hold [tcl::mathfunc::min {*}[lmap scene {ss ff shift_ss shift_ff} {scene_slack $scene min}]]
  return [list $setup $hold]
}

# what each instance is and where, and what each net joins
proc snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

read_spef [file join $flow_dir 8_route.spef]
port_budgets_on_extracted
lassign [worst_of_scenes] setup_slack hold_slack
puts [format "timing: after routing, worst setup %.1f ps, worst hold %.1f ps over both corners and modes" $setup_slack $hold_slack]
set electrical [electrical_violations]
report_scenes 9_eco_before {ss ff shift_ss shift_ff}

set added 0
set removed 0
set changed 0
set touched {}
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin || $electrical > 0} {
  remove_fillers
  lassign [snapshot] cells_before nets_before
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  repair_design

  # only new and resized cells move
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  lassign [snapshot] cells_after nets_after
  set moved {}
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr added
      lappend moved $name
    } elseif {[dict get $cells_before $name] ne $cell} {
      incr changed
      lappend moved $name
    }
  }
  dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
      incr removed
    }
  }
  dict for {name pins} $nets_after {
    set touch [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
      if {[file dirname $pin] in $moved} {
        set touch 1
      }
    }
    if {$touch} {
      lappend touched $name
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $flow_dir reports 9_eco_drc.rpt] -droute_end_iter $route_iterations -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
puts "eco: $added cells added, $removed removed, $changed resized or moved, [llength $touched] nets rerouted"

set violations 0
set drc_file [file join $flow_dir reports 9_eco_drc.rpt]
if {[file exists $drc_file] && [llength $touched] > 0} {
  set channel [open $drc_file]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "routing: $violations violations after the ECO"

set slot_report_file [file join $flow_dir reports 9_eco_slots.tsv]
source [file join [file dirname [info script]] slot_report.tcl]

save_stage 9_eco 1
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $flow_dir 9_eco.v]
write_verilog [file join $flow_dir 9_eco_physical.v]
write_sdc -mode func [file join $flow_dir 9_eco_func.sdc]
write_sdc -mode shift [file join $flow_dir 9_eco_shift.sdc]
if {$violations > 0} {
  fail "$violations routing violations after the ECO"
}

extracted_timing
set worst_port [report_clock_tree {ss ff}]
electrical_violations
report_scenes 9_eco {ss ff shift_ss shift_ff}
report_timing_summary
report_design_area
report_cells
report_scan_enable_tree
