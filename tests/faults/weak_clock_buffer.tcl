set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/handoff/tse.odb"}]
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# the clock buffer with the most loads, cut to the weakest buffer
set widest ""
set most 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $most} {
    set most $loads
    set widest $inst
  }
}
set old [[$widest getMaster] getName]
$widest swapMaster [$db findMaster BUFx2_ASAP7_75t_L]

write_db $database
puts "fault: [$widest getName] ($most loads) swapped from $old to BUFx2_ASAP7_75t_L"
