source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set ::clock_tree_built 1
open_corners 7_cts
set_mode func
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The tree is built on the placement's estimate, which read leaf nets about
# 10 ps below their extracted slew, so a tree buffer that drives a pin over
# the target on the global routes takes the next size up.
proc size_up_clock_drivers {target} {
  set block [ord::get_db_block]
  set sizes [concat $::clock_buffers [list $::clock_root_buffer]]
  set drivers [dict create]
  foreach port [clock_ports] {
    foreach pin [get_fanout -from [get_ports $port]] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $target} {
        continue
      }
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      foreach iterm [$net getITerms] {
        set size [lsearch -exact $sizes [[[$iterm getInst] getMaster] getName]]
        if {[$iterm isOutputSignal] && $size >= 0 && $size < [llength $sizes] - 1} {
          dict set drivers [[$iterm getInst] getName] [lindex $sizes $size+1]
        }
      }
    }
  }
  dict for {name master} $drivers {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  puts [format "clocks: %d tree buffers sized up for pins over %.0f ps on the global routes" [dict size $drivers] $target]
}

set congestion_file [file join $flow_dir reports 8_congestion.rpt]
clear_congestion $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
global_overflow $congestion_file
estimate_parasitics -global_routing
report_scenes 8_global_route {ss ff shift_ss shift_ff}

# repair on the global routes, which updates the routes it touched
# The design repair runs again after hold repair, whose buffers were seen to
# drive twelve macro pins at 0.40 ns of slew.
global_route -start_incremental
if {$clock_pin_slew_target ne ""} {
  size_up_clock_drivers $clock_pin_slew_target
}
repair_design
repair_timing -setup -hold -hold_margin $hold_margin {*}$hold_repair_options
repair_design
detailed_placement
clear_congestion $congestion_file
global_route -end_incremental
if {[global_overflow $congestion_file] > 0} {
  fail "global routing overflows"
}
estimate_parasitics -global_routing
report_scenes 8_global_route {ss ff shift_ss shift_ff}
set setup_slack [tcl::mathfunc::min [scene_slack ss max] [scene_slack ff max]]
set hold_slack [tcl::mathfunc::min [scene_slack ss min] [scene_slack ff min] [scene_slack shift_ss min] [scene_slack shift_ff min]]
if {$setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
  fail [format "timing at global route is %.1f ps setup, %.1f ps hold, short of %.1f and %.1f ps" \
    $setup_slack $hold_slack $route_setup_floor $route_hold_floor]
}

# antennas; the kit's LEF has no antenna rules, so a violation here means
# rules were added and need a diode cell that the platform does not name
set antennas [check_antennas]
puts "routing: $antennas antenna violations on the global routes"
if {$antennas > 0} {
  fail "$antennas antenna violations"
}

set drc_file [file join $flow_dir reports 8_route_drc.rpt]
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1
set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "routing: $violations violations after detailed routing"

# fill every site, and tie the new cells to the supplies
filler_placement $fill_cells
global_connect
set row_length 0
set row_heights [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_length [expr {[$box xMax] - [$box xMin]}]
  dict set row_heights [$box yMin] 1
}
set covered 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] && [dict exists $row_heights [$box yMin]]} {
    incr covered [expr {[$box xMax] - [$box xMin]}]
  }
}
set empty [expr {$row_length - $covered}]
puts [format "routing: %.3f um of rows left unfilled" [um $empty]]
check_placement -verbose
if {$empty != 0} {
  fail "rows are not filled"
}

set slot_report_file [file join $flow_dir reports 8_route_slots.tsv]
source [file join [file dirname [info script]] slot_report.tcl]

# the database and its DEF before extraction
save_stage 8_route 1
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $flow_dir 8_route.v]
write_verilog [file join $flow_dir 8_route_physical.v]
if {$violations > 0} {
  fail "$violations routing violations"
}

# timing on the extracted wires
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $flow_dir 8_route.spef]
read_spef [file join $flow_dir 8_route.spef]
set worst_port [report_clock_tree {ss ff}]
electrical_violations
report_scenes 8_route {ss ff shift_ss shift_ff}
report_timing_summary
report_design_area
report_cells
report_scan_enable_tree
