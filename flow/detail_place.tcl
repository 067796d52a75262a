source [file join [file dirname [info script]] common.tcl]

open_stage 5_global_place
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# electrical and setup repair at the slow corner; where the repair may
# remove buffers, the port nets are held so that each port keeps its own
set held_nets {}
if {$hold_port_nets} {
  set clock_ports [clock_ports]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND} && [plain_name $bterm] ni $clock_ports} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup
foreach net $held_nets {
  $net setDoNotTouch 0
}

detailed_placement
check_placement -verbose
set notch [notch_box]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[boxes_overlap $notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    fail "[plain_name $inst] is in the notch"
  }
}

# threshold voltage shares
set vt_counts [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_counts $vt
    incr cells
  }
}
set slvt_share [expr {double([dict get $vt_counts SL]) / $cells}]
puts [format "cells: %d, LVT %d, SLVT %d (%.1f%%), RVT %d" $cells [dict get $vt_counts L] \
  [dict get $vt_counts SL] [expr {100.0 * $slvt_share}] [dict get $vt_counts R]]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT share %.1f%% over %.0f%%" [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_limit}]]
}

source [file join [file dirname [info script]] slot_report.tcl]

# a buffer alone at each port but the clocks
set clock_ports [clock_ports]
set bare {}
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set cells [lmap iterm [[$bterm getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] ports without a buffer of their own: [lrange $bare 0 9]"
}
puts "ports: each of [expr {[llength [$block getBTerms]] - 2 - [llength $clock_ports]}] ports but the clocks has a buffer of its own"

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr loose
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins are not on a supply net"
}
check_power_grid -net VDD
check_power_grid -net VSS

# timing at the slow corner
estimate_parasitics -placement
report_timing_summary
report_design_area

save_stage 6_detail_place 1
write_verilog -remove_cells [list $tap_cell] [file join $flow_dir 6_detail_place.v]
