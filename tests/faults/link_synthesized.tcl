source flow/settings.tcl

# the synthesized netlist as the final DEF, unplaced, for the logic checks alone
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set netlist [expr {[info exists ::env(FAULT_NETLIST)] ? $::env(FAULT_NETLIST) : "build/synth/tse.v"}]
set def [expr {[info exists ::env(FAULT_DEF)] ? $::env(FAULT_DEF) : "build/flow/9_eco.def"}]
read_verilog $netlist
link_design tse

write_def $def
puts "fault: $netlist linked into $def"
