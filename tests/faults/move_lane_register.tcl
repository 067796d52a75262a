set flow [expr {[info exists ::env(FAULT_FLOW_DIR)] ? $::env(FAULT_FLOW_DIR) : "build/flow"}]
read_db $flow/9_eco.odb
set block [ord::get_db_block]

# the first lane register of the slot table, 2 um east
set table [open $flow/slots.tsv]
gets $table
lassign [split [gets $table] \t] name
close $table
set inst [$block findInst $name]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2 * [$block getDefUnits]}] $y
$inst setPlacementStatus $status

write_db $flow/9_eco.odb
puts "fault: $name moved 2 um east"
