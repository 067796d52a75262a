set flow [expr {[info exists ::env(FAULT_FLOW_DIR)] ? $::env(FAULT_FLOW_DIR) : "build/flow"}]
read_db $flow/9_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]

# 10,000 LVT cells to their SLVT twins, about 28% SLVT in all on the 889 ps
# block; a layout with fewer SLVT cells takes more
set count [expr {[info exists ::env(FAULT_SLVT_COUNT)] ? $::env(FAULT_SLVT_COUNT) : 10000}]
set swapped 0
foreach inst [$block getInsts] {
  if {$swapped == $count} {
    break
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && ![$inst isDoNotTouch]} {
    $inst swapMaster $twin
    incr swapped
  }
}

write_db $flow/9_eco.odb
puts "fault: $swapped cells swapped to SLVT"
