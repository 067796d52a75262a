source [file join [file dirname [info script]] common.tcl]

open_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  fail "no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

# pins of each flop and its twin
proc pin_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

set twins [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $name -> drive suffix] && ![dict exists $twins $name]} {
    set twin [$db findMaster SDFH${drive}_$suffix]
    if {$twin eq "NULL"} {
      fail "no scan twin for $name"
    }
    if {[pin_names [$inst getMaster]] ne {CLK D QN} || [pin_names $twin] ne {CLK D QN SE SI}} {
      fail "pins of $name ([pin_names [$inst getMaster]]) and [$twin getName] ([pin_names $twin]) do not pair"
    }
    dict set twins $name $twin
  }
}

# tie for the scan inputs until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# swap each flop for its twin, keeping its name and nets
set swapped [dict create]
foreach inst [$block getInsts] {
  set old_name [[$inst getMaster] getName]
  if {![dict exists $twins $old_name]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set keep [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [dict get $twins $old_name] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  [$scan_flop findITerm SI] connect $tie_net
  $scan_flop setDoNotTouch $keep
  dict incr swapped $old_name
}
$tie_net setDoNotTouch 1
dict for {name count} $swapped {
  puts [format "scan: %6d %s to %s" $count $name [[dict get $twins $name] getName]]
}

# clock gates take their test enable from scan_en
set gates 0
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable_net} {
    set old_net [$test_enable getNet]
    puts "scan: clock gate [plain_name $inst] had its test enable on [expr {$old_net eq "NULL" ? "nothing" : [plain_name $old_net]}]"
    $test_enable disconnect
    $test_enable connect $scan_enable_net
    incr moved_gates
  }
}
puts "scan: $gates clock gates, $moved_gates moved onto scan_en"

# ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || $inst eq $tie} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    puts "scan: removing unloaded tie [plain_name $inst]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# no flop without scan
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  fail "$plain flops left without scan"
}
global_connect

save_stage 3_scan
