source flow/settings.tcl

# the synthesized netlist as the final DEF, unplaced, for the logic checks alone
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog build/synth/tse.v
link_design tse

write_def build/flow/9_eco.def
puts "fault: build/synth/tse.v linked into build/flow/9_eco.def"
