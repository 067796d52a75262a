set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/handoff/tse.odb"}]
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# a hold buffer between the clock tree and the clock pin of the port
# register u_row.pos_x[3], placed on the register
set register [$block findInst {u_row.pos_x\[3\]$_DFFE_PP_}]
set clock_pin [$register findITerm CLK]
set tree_net [$clock_pin getNet]
set buffer [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_L] port_register_late_buffer]
set net [odb::dbNet_create $block port_register_late_clock]
$net setSigType CLOCK
[$buffer findITerm A] connect $tree_net
[$buffer findITerm Y] connect $net
$clock_pin disconnect
$clock_pin connect $net
lassign [$register getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

write_db $database
puts "fault: HB4xp67_ASAP7_75t_L inserted ahead of [$register getName]/CLK on [$tree_net getName]"
