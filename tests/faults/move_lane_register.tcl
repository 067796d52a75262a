read_db build/flow/9_eco.odb
set block [ord::get_db_block]

# the first lane register of the slot table, 2 um east
set table [open build/flow/slots.tsv]
gets $table
lassign [split [gets $table] \t] name
close $table
set inst [$block findInst $name]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2 * [$block getDefUnits]}] $y
$inst setPlacementStatus $status

write_db build/flow/9_eco.odb
puts "fault: $name moved 2 um east"
