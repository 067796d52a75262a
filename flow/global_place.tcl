source [file join [file dirname [info script]] common.tcl]

open_stage 4_slots
if {$sdc_unmatched > 0} {
  fail "$sdc_unmatched SDC names match nothing"
}
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir [file join $flow_dir reports]

# a buffer at each port but the clocks; the scan ports get theirs with the chains
set clock_ports [clock_ports]
buffer_ports -buffer_cell $port_buffer_cell
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports || [string match scan_in* $name] \
      || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name ${name}_buffer -net_name ${name}_buffered
}

set options [list -density $place_density]
if {$place_timing_driven} {
  lappend options -timing_driven
}
if {$place_routability_driven} {
  lappend options -routability_driven
}
global_placement {*}$options

# the port behind a pin through buffers, inverters and clock gates, with the
# count of inversions on the way
proc source_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [plain_name [lindex $bterms 0]] $inversions]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "undriven net [plain_name $net]" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|ICG)} $master]} {
      return [list "$master [plain_name $inst]" $inversions]
    }
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return [list "no port" $inversions]
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [spare_cell $inst]} {
    continue
  }
  set port [lindex [source_port [$inst findITerm CLK]] 0]
  if {![dict exists $scan_chains $port]} {
    fail "flop [plain_name $inst] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}

# chains along a serpentine of horizontal bands
proc serpentine {members} {
  set band [dbu $::scan_band_height]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
dict for {port count} $scan_chains {
  set order [serpentine [dict get $flops $port]]
  set total [llength $order]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$total * $part / $count}]
    set last [expr {$total * ($part + 1) / $count - 1}]
    set chain [lrange $order $first $last]
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [regexp $sync_first_stage [plain_name [lindex $chain $end]]]} {
      incr end -1
    }
    if {$end < 0} {
      fail "chain $part on $port has only synchronizer first stages"
    }
    if {$end < [llength $chain] - 1} {
      set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    }
    lappend chains [list $port $chain]
  }
}

# stitch: scan_in through a buffer to the first SI, QN to the next SI, the
# last QN through a buffer to scan_out
proc port_buffer {name bterm} {
  set master [[ord::get_db] findMaster $::port_buffer_cell]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {max(0, [$pin_box xMin] - [$master getWidth])}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set tie_net [$block findNet scan_tie_low]
$tie_net setDoNotTouch 0
set table [open [file join $flow_dir scan_chains.tsv] w]
puts $table "chain\tclock\tposition\tinstance"
set index 0
foreach entry $chains {
  lassign $entry port chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "no scan ports for chain $index"
  }
  set buffer [port_buffer "scan_in_buffer_$index" $scan_in]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $previous
  set position 0
  foreach inst $chain {
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${index}_$position"]
    }
    $inst setDoNotTouch $keep
    set previous [$output getNet]
    puts $table "$index\t$port\t$position\t[plain_name $inst]"
    incr position
  }

  set out_net [$scan_out getNet]
  if {[llength [$out_net getBTerms]] > 1} {
    $scan_out disconnect
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $scan_out connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [port_buffer "scan_out_buffer_$index" $scan_out]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  puts [format "scan: chain %d on %s, %d flops, %s to %s" $index $port [llength $chain] \
    [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]]
  incr index
}
close $table

if {[llength [$tie_net getITerms]] != 1} {
  fail "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs still tied"
}
odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
odb::dbNet_destroy $tie_net

# scan enables fed from scan_en, through its buffer tree at most
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match ICG* $master] || [string match SDFH* $master]) && ![spare_cell $inst]} {
    lassign [source_port [$inst findITerm SE]] port inversions
    if {$port ne "scan_en" || $inversions % 2 != 0} {
      fail "[plain_name $inst] takes its scan enable from '$port' through $inversions inversions"
    }
  }
}
global_connect

# legal places for the new buffers and the cells that the placer left in blockages
detailed_placement
check_placement -verbose
set notch [notch_box]
set in_notch 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[boxes_overlap $notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    incr in_notch
  }
}
if {$in_notch > 0} {
  fail "$in_notch instances in the notch"
}

# macros placed inside the die, out of the notch and of each other, R0 or MY only
set die [$block getDieArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [plain_name $inst] leaves the die"
  }
  if {[boxes_overlap $corners $notch]} {
    fail "macro [plain_name $inst] is in the notch"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro [plain_name $inst] is turned [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    fail "macro [plain_name $inst] is not fixed"
  }
  foreach other $macro_boxes {
    if {[boxes_overlap $corners $other]} {
      fail "macro [plain_name $inst] overlaps another"
    }
  }
  lappend macro_boxes $corners
}
puts "placement: [llength $macro_boxes] macros inside the die, apart, R0 or MY"

# every supply pin on its net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
      }
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins are not on a supply net"
}
check_power_grid -net VDD
check_power_grid -net VSS

# routing estimate
set congestion_file [file join $flow_dir reports 5_congestion.rpt]
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
set congested 0
set overflow 0
if {[file exists $congestion_file]} {
  foreach {- excess} [regexp -all -inline {congestion:(\d+)} [read [open $congestion_file]]] {
    incr congested
    incr overflow $excess
  }
}
puts "routing: overflow of $overflow tracks over $congested gcell edges"
estimate_parasitics -global_routing

# timing at the slow corner
report_timing_summary
check_setup -verbose > [file join $flow_dir reports 5_check_setup.rpt]
set setup_report [read [open [file join $flow_dir reports 5_check_setup.rpt]]]
puts $setup_report
foreach gap {{unconstrained endpoint} {missing set_input_delay} {missing set_output_delay} {no clock}} {
  if {[string first $gap $setup_report] >= 0} {
    fail "check_setup: $gap"
  }
}

save_stage 5_global_place 1
