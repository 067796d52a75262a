lassign $argv file_list sdc out

set_thread_count 4

# libraries at the SS corner, in the order of LIBERTY
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}

# every flop must have a scan twin for the swap after the floorplan, so only
# DFFHQNx1 to x3 remain
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
}

# sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [regsub {(#|//).*$} $line {}]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_file
read_rtl -top tse -ignore_assertions {*}$sources

# register names and polarity as in the RTL
set_reset_inputs {rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# the RTL's clock gates stay as placed, also one that the design holds open;
# synthesis infers none of its own
set_dont_touch [get_cells -filter "ref_name == ICGx1_ASAP7_75t_L" *.u_cell]

file mkdir $out
synthesize -stages [file join $out stages]

write_netlist [file join $out tse.v]

# reports
report_results > [file join $out results.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 10 > [file join $out paths.txt]
report_cell_usage > [file join $out cell_usage.txt]

set by_cell [dict create]
set by_vt [dict create]
set cells 0
set flops 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set area [get_property $cell area]
  dict incr by_cell $name
  if {[string match fakeram_* $name]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
    dict incr by_vt [dict get {L LVT SL SLVT R RVT} $tag]
  } else {
    dict incr by_vt other
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
  }
}
set report [open [file join $out cells.txt] w]
puts $report [format "%-28s %10d" cells $cells]
puts $report [format "%-28s %10d" flops $flops]
puts $report [format "%-28s %10d" macros $macros]
puts $report [format "%-28s %10.1f" cell_area_um2 $cell_area]
puts $report [format "%-28s %10.1f" macro_area_um2 $macro_area]
puts $report ""
foreach vt [lsort [dict keys $by_vt]] {
  set count [dict get $by_vt $vt]
  puts $report [format "%-28s %10d %6.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $report ""
foreach name [lsort [dict keys $by_cell]] {
  puts $report [format "%-28s %10d" $name [dict get $by_cell $name]]
}
close $report
