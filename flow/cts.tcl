source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

open_corners 6_detail_place
set_mode func
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# macro clock pins off the tree while it is built, since the builder would
# give the macros a tree of their own, clocked well ahead of the registers
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "clocks: [llength $macro_clocks] macro clock pins off the tree"

# scan enable tree
# The repair leaves scan_en's loads on a deep chain of buffers with hundreds
# of loads a net, because the port is constant in both modes and no timing
# asks for more. The chain is replaced by a tree that halves its loads by
# position until each buffer drives a cluster of its own.
proc scan_enable_loads {root} {
  set loads {}
  set buffers {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend buffers $inst
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + [regexp {^(CK)?INV} $master]}]]
      } elseif {$inversions % 2 != 0} {
        fail "[plain_name $inst] takes scan_en inverted"
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

proc bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $size] [bisect [lrange $sorted $half end] $size]]
}

set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_root_buffer [[lindex [$scan_port_net getITerms] 0] getInst]
set scan_root [[$scan_root_buffer findITerm Y] getNet]
lassign [scan_enable_loads $scan_root] scan_loads scan_buffers
set kept {}
foreach iterm $scan_loads {
  if {[[$iterm getInst] isDoNotTouch]} {
    lappend kept [$iterm getInst]
    [$iterm getInst] setDoNotTouch 0
  }
}
foreach inst $scan_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set items {}
foreach iterm $scan_loads {
  $iterm disconnect
  lassign [$iterm getAvgXY] - x y
  lappend items [list $iterm $x $y]
}
# the leaves drive clusters of scan flops; the trunk spans the die, so its
# buffers are strong and drive a few neighbours each, which keeps its nets short
set trunk_master [$db findMaster $scan_enable_trunk_buffer]
$scan_root_buffer swapMaster $trunk_master
set level 0
set tree_cells [list $scan_root_buffer]
set fanout $scan_enable_fanout
while {[llength $items] > $fanout} {
  set next {}
  set index 0
  set master [expr {$level == 0 ? [$db findMaster $scan_enable_buffer] : $trunk_master}]
  foreach group [bisect $items $fanout] {
    # instance and net apart in name, since a Verilog reader refuses a cell and a wire of one name
    set buffer [odb::dbInst_create $block $master scan_en_tree_${level}_$index]
    set net [odb::dbNet_create $block scan_en_net_${level}_$index]
    lappend tree_cells $buffer $net
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan: scan_en tree level $level, $index buffers"
  set items $next
  set fanout $scan_enable_trunk_fanout
  incr level
}
foreach item $items {
  [lindex $item 0] connect $scan_root
}
foreach inst $kept {
  $inst setDoNotTouch 1
}

# the repairs see no timing on a constant net and would fold the tree back
# into a chain, so its buffers and nets are kept as built
foreach object [concat $tree_cells [list $scan_root]] {
  $object setDoNotTouch 1
}
puts "scan: [llength $scan_loads] scan enable pins on a tree of $level levels in place of [llength $scan_buffers] buffers"

estimate_parasitics -placement
set tree_options {}
if {$clock_buffer_distance ne ""} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}
if {$clock_trunk_buffer ne ""} {
  lappend tree_options -tree_buf $clock_trunk_buffer
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$tree_options

# each macro hangs on the parent of the leaf buffer that clocks the nearest
# register of the ungated tree, through a strong buffer of its own, so that it
# arrives with the registers next to it
proc ungated_leaves {port} {
  set leaves {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master]} {
        lappend leaves [list $inst $net]
      }
    }
  }
  return $leaves
}

proc leaf_parent {iterm leaves} {
  lassign [$iterm getAvgXY] - x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf inst net
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set best [[[$driver getInst] findITerm A] getNet]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    fail "no clock buffer near [plain_name [$iterm getInst]]"
  }
  return $best
}

# The macro inputs need 50 ps of hold and have setup slack to spare, so each
# macro hangs higher up its branch, about the lead ahead of its registers.
# The residual buffers are written from ports and stay with their registers.
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
      return [pin_arrival $::macro_lead_scene $pin]
    }
  }
  fail "clock net [$net getName] has no driving cell"
}

# the mean clock arrival, at the lead's scene, of the registers that launch
# into a macro's data and control inputs
proc launch_arrival {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [plain_name $inst]/[[$iterm getMTerm] getName]]
    }
  }
  set arrivals {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    if {[string first / [get_full_name $pin]] >= 0} {
      lappend arrivals [pin_arrival $::macro_lead_scene $pin]
    }
  }
  if {[llength $arrivals] == 0} {
    fail "no register launches into [plain_name $inst]"
  }
  return [list [mean $arrivals] [llength $arrivals]]
}

proc lead_net {parent} {
  set target [expr {[net_arrival $parent] - $::macro_clock_lead}]
  set net $parent
  while {[net_arrival $net] > $target} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set above [[$driver findITerm A] getNet]
    if {[llength [$above getBTerms]] > 0} {
      break
    }
    set net $above
  }
  return $net
}

# the net one buffer up a branch, or none at the root
proc upper_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set above [[[$iterm getInst] findITerm A] getNet]
      if {[llength [$above getBTerms]] == 0} {
        return $above
      }
    }
  }
  return ""
}

# halfway, to split the long wire between the branch and the buffer
proc place_halfway {buffer parent iterm} {
  lassign [$iterm getAvgXY] - pin_x pin_y
  foreach driver [$parent getITerms] {
    if {[$driver isOutputSignal]} {
      lassign [[$driver getInst] getLocation] x y
      $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
    }
  }
}

# the feed from a tap to a plane macro's buffer beside its pin: repeaters
# from beside the tap's driver to the buffer, at most the feed distance
# apart, so that a long feed loads neither the tap nor one repeater
proc build_feed {buffer tap} {
  global feed_cells feed_nets
  set block [ord::get_db_block]
  set name [$buffer getName]
  if {[info exists feed_cells($name)]} {
    foreach inst $feed_cells($name) {
      odb::dbInst_destroy $inst
    }
    foreach net $feed_nets($name) {
      odb::dbNet_destroy $net
    }
  }
  set feed_cells($name) {}
  set feed_nets($name) {}
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] start_x start_y
    }
  }
  lassign [$buffer getLocation] end_x end_y
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {max(1, int(ceil($length / double([dbu $::macro_feed_distance]))))}]
  set master [$buffer getMaster]
  set net $tap
  for {set index 0} {$index < $count} {incr index} {
    set repeater [odb::dbInst_create $block $master ${name}_feed_$index]
    set output [odb::dbNet_create $block ${name}_feed_net_$index]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {$start_x + ($end_x - $start_x) * $index / $count}] \
      [expr {$start_y + ($end_y - $start_y) * $index / $count}]
    $repeater setPlacementStatus PLACED
    lappend feed_cells($name) $repeater
    lappend feed_nets($name) $output
    set net $output
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  return $count
}

# the macro's buffer on a tap, halfway or through a feed, and its lead on
# the launching registers as timed on the placement
proc tap_lead {buffer tap iterm launch count} {
  if {$::macro_feed_distance ne ""} {
    set repeaters [build_feed $buffer $tap]
  } else {
    set repeaters 0
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $tap
    place_halfway $buffer $tap $iterm
  }
  estimate_parasitics -placement
  set pin [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
  set lead [expr {$launch - [pin_arrival $::macro_lead_scene $pin]}]
  puts [format "clocks: %s on %s through %d repeaters, %.1f ps ahead of its %d launching registers at %s" \
    [plain_name [$iterm getInst]] [plain_name $tap] $repeaters $lead $count $::macro_lead_scene]
  return $lead
}

# The macro's buffer moves up its branch while that brings the macro's lead
# on its launching registers nearer the target. A step up a branch moves the
# arrival by 20 to 50 ps, so the lead ends within about half a step of it.
proc raise_macro_tap {buffer parent iterm} {
  lassign [launch_arrival [$iterm getInst]] launch count
  set lead [tap_lead $buffer $parent $iterm $launch $count]
  while {$lead < $::macro_clock_lead} {
    set above [upper_net $parent]
    if {$above eq ""} {
      break
    }
    set above_lead [tap_lead $buffer $above $iterm $launch $count]
    if {$above_lead - $::macro_clock_lead > $::macro_clock_lead - $lead} {
      tap_lead $buffer $parent $iterm $launch $count
      break
    }
    set parent $above
    set lead $above_lead
  }
  return $parent
}

# timing on the new tree
set ::clock_tree_built 1
read_modes
set_mode func
estimate_parasitics -placement

set port_macros [port_registers]
set macro_buffer_master [$db findMaster $macro_clock_buffer]
foreach entry $macro_clocks {
  lassign $entry iterm old_net
  set inst [$iterm getInst]
  set name [string map {. _} [plain_name $inst]]
  set parent [leaf_parent $iterm [ungated_leaves [plain_name [lindex [$old_net getBTerms] 0]]]]
  if {[plain_name $inst] ni $port_macros && $macro_lead_reference eq "leaf"} {
    set parent [lead_net $parent]
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  if {[plain_name $inst] in $port_macros || $macro_feed_distance ne ""} {
    # beside the clock pin
    lassign [$iterm getAvgXY] - x y
    set box [$inst getBBox]
    set buffer_x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [$macro_buffer_master getWidth] - [dbu $macro_halo] : [$box xMax] + [dbu $macro_halo]}]
    $buffer setLocation $buffer_x $y
  } else {
    place_halfway $buffer $parent $iterm
  }
  $buffer setPlacementStatus PLACED
  if {[plain_name $inst] ni $port_macros && $macro_lead_reference eq "launch"} {
    set parent [raise_macro_tap $buffer $parent $iterm]
  }
  puts "clocks: [plain_name $inst] hung on [plain_name $parent] through [$macro_buffer_master getName]"
}

# The tree builder puts each root where its branches need it, as far as
# 54 um from the clock pin on one layout, where the port's wire reached 62 ps
# of slew. A longer wire is fed from a repeater beside the pin, through more
# at most the feed distance apart.
proc feed_clock_root {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1} {
    fail "clock port $port drives [llength $loads] pins after the tree, not its root alone"
  }
  set root_input [lindex $loads 0]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [[$root_input getInst] getLocation] root_x root_y
  set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
  set count [expr {int(ceil($length / double([dbu $::clock_root_feed_distance])))}]
  if {$count < 2} {
    return
  }
  set master [[ord::get_db] findMaster $::clock_root_buffer]
  $root_input disconnect
  set net $port_net
  for {set index 0} {$index < $count} {incr index} {
    set repeater [odb::dbInst_create $block $master ${port}_root_feed_$index]
    set output [odb::dbNet_create $block ${port}_root_feed_net_$index]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {$pin_x + ($root_x - $pin_x) * $index / $count}] \
      [expr {$pin_y + ($root_y - $pin_y) * $index / $count}]
    $repeater setPlacementStatus PLACED
    set net $output
  }
  $root_input connect $net
  puts [format "clocks: %s feeds its root %s %.1f um away through %d repeaters" \
    $port [plain_name [$root_input getInst]] [um $length] $count]
}

if {$clock_root_feed_distance ne ""} {
  foreach port {clk ring_clk} {
    feed_clock_root $port
  }
}

# A clock gate drives the root buffer of its branch, which the tree builder
# puts where the branch needs it, up to 13 um from the gate. The gate is the
# weakest driver of the tree, and two such root pins read 56 and 57 ps at SS
# on one layout, so each root moves beside its gate.
if {$clock_gate_root_beside} {
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      continue
    }
    lassign [$gate getLocation] x y
    [lindex $loads 0] setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    incr moved
  }
  puts "clocks: $moved branch roots moved beside their clock gates"
}

# scan chains in tree order
order_scan_chains

global_connect
detailed_placement

# port budgets against the tree just built
estimate_parasitics -placement
report_clock_tree {ss ff}

# electrical, setup and hold repair over both corners and both modes
repair_design
repair_timing -setup -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect

# timing at both corners, in both modes
estimate_parasitics -placement
set worst_port [report_clock_tree {ss ff}]
report_scenes 7_cts {ss ff shift_ss shift_ff}
report_timing_summary
report_design_area
report_cells
report_scan_enable_tree

save_stage 7_cts
if {$worst_port > $port_register_spread} {
  fail [format "a port register lies %.1f ps from its clock's mean latency" $worst_port]
}
