# The chains are stitched again after the tree, in the order of a depth-first
# walk of each clock's tree, so that a hop rarely crosses two gated branches.
# Such hops saw the branches' skew and derate, and most of the hold buffers.

# clock pins and child nets
proc tree_children {net} {
  set flops {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|CKINV)} $master] && $pin eq "A"} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return [list $flops $nets]
}

# flop count and centre below a net
proc tree_summary {net} {
  set key [$net getId]
  if {[info exists ::tree_summaries($key)]} {
    return $::tree_summaries($key)
  }
  lassign [tree_children $net] flops nets
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  foreach child $nets {
    lassign [tree_summary $child] child_count child_x child_y
    set sum_x [expr {$sum_x + $child_count * $child_x}]
    set sum_y [expr {$sum_y + $child_count * $child_y}]
    incr count $child_count
  }
  set summary [list $count [expr {$count > 0 ? $sum_x / $count : 0}] [expr {$count > 0 ? $sum_y / $count : 0}]]
  set ::tree_summaries($key) $summary
  return $summary
}

# flops on the net first, then branches, nearest first
proc tree_walk {net} {
  lassign [tree_children $net] flops nets
  set order {}
  set items {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend items [list flop $inst $x $y]
  }
  set branches {}
  foreach child $nets {
    lassign [tree_summary $child] count x y
    if {$count > 0} {
      lappend branches [list net $child $x $y]
    }
  }
  foreach group [list $items $branches] {
    while {[llength $group] > 0} {
      set best 0
      set best_distance Inf
      set index 0
      foreach item $group {
        set distance [expr {abs([lindex $item 2] - $::walk_x) + abs([lindex $item 3] - $::walk_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $group $best] kind object x y
      set group [lreplace $group $best $best]
      if {$kind eq "flop"} {
        lappend order $object
        set ::walk_x $x
        set ::walk_y $y
      } else {
        lappend order {*}[tree_walk $object]
      }
    }
  }
  return $order
}

proc order_scan_chains {} {
  set block [ord::get_db_block]
  array unset ::tree_summaries
  set chains {}
  dict for {port count} $::scan_chains {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set ::walk_x [$box xMin]
    set ::walk_y [$box yMin]
    set order [tree_walk [$bterm getNet]]
    set total [llength $order]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$total * $part / $count}]
      set last [expr {$total * ($part + 1) / $count - 1}]
      set chain [lrange $order $first $last]
      # no chain ends on a synchronizer's first stage
      set end [expr {[llength $chain] - 1}]
      while {$end >= 0 && [regexp $::sync_first_stage [plain_name [lindex $chain $end]]]} {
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

  # every scan flop once
  set listed [dict create]
  foreach entry $chains {
    foreach inst [lindex $entry 1] {
      dict incr listed [$inst getId]
    }
  }
  set flop_count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![spare_cell $inst]} {
      incr flop_count
      if {![dict exists $listed [$inst getId]] || [dict get $listed [$inst getId]] != 1} {
        fail "scan flop [plain_name $inst] is in [expr {[dict exists $listed [$inst getId]] ? [dict get $listed [$inst getId]] : 0}] chains after the tree"
      }
    }
  }
  if {[dict size $listed] != $flop_count} {
    fail "the tree reaches [dict size $listed] scan flops of $flop_count"
  }

  # restitch
  set table [open [file join $::flow_dir scan_chains.tsv] w]
  puts $table "chain\tclock\tposition\tinstance"
  set index 0
  set hops 0
  set shared 0
  foreach entry $chains {
    lassign $entry port chain
    set in_net [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
    set out_pin [[$block findInst scan_out_buffer_$index] findITerm A]
    $out_pin disconnect
    set previous $in_net
    set previous_leaf ""
    set position 0
    foreach inst $chain {
      set keep [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      $inst setDoNotTouch $keep
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne ""} {
        incr hops
        if {$leaf eq $previous_leaf} {
          incr shared
        }
      }
      set previous_leaf $leaf
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        fail "[plain_name $inst] has no net on QN"
      }
      puts $table "$index\t$port\t$position\t[plain_name $inst]"
      incr position
    }
    $out_pin connect $previous
    puts [format "scan: chain %d on %s in tree order, %d flops, %s to %s" $index $port [llength $chain] \
      [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]]
    incr index
  }
  close $table
  puts [format "scan: %d of %d hops between flops of one leaf buffer" $shared $hops]

  # buffers left without loads
  set removed 1
  set dead 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr dead
      set removed 1
    }
  }
  puts "scan: $dead buffers left without loads removed"
}
