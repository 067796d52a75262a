source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $netlist_file
link_design $design_top
read_constraints
set block [ord::get_db_block]

# area from the netlist
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set master_name [$master getName]
  if {[string match DFFHQN* $master_name]} {
    incr flop_count
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    lappend other_flops $master_name
  }
}
if {[llength $other_flops] > 0} {
  fail "[llength $other_flops] registers without a scan twin: [lsort -unique $other_flops]"
}
set scan_area [expr {$flop_count * ([master_area $scan_flop_cell] - [master_area $plain_flop_cell])}]
set hold_area [expr {$hold_buffer_count * [master_area $hold_buffer_cell]}]
set needed_area [expr {$cell_area + $scan_area + $hold_area + $macro_area}]
if {$fixed_notch eq ""} {
  set l_share [expr {1.0 - $notch_width_share * $notch_height_share}]
  set raw_width [expr {sqrt($needed_area / ($core_utilization * $l_share))}]
} else {
  # the L at the utilization around a notch of its own size
  lassign $fixed_notch notch_um_width notch_um_height
  set raw_width [expr {sqrt($needed_area / $core_utilization + $notch_um_width * $notch_um_height)}]
}

# die width on the row grid, which is also the site grid, and each notch edge
# on its own grid
set site [find_site]
set site_width [$site getWidth]
set row_height [$site getHeight]
set die_width [expr {int(ceil([dbu $raw_width] / double($row_height))) * $row_height}]
if {$fixed_die_width ne ""} {
  set die_width [dbu $fixed_die_width]
  if {$die_width % $row_height != 0} {
    fail "fixed die width $fixed_die_width um is off the row grid"
  }
}
lassign [notch_size $die_width] notch_width notch_height
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_width - $notch_height}]
set l_area [expr {[um $die_width] * [um $die_width] - [um $notch_width] * [um $notch_height]}]
set utilization [expr {$needed_area / $l_area}]

puts [format "floorplan: standard cells %.1f um2, %d flops" $cell_area $flop_count]
puts [format "floorplan: scan increase %.1f um2, hold allowance %.1f um2, macros %.1f um2" $scan_area $hold_area $macro_area]
puts [format "floorplan: needed %.1f um2, W %.3f um unrounded" $needed_area $raw_width]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um at (%.3f, %.3f), %.2f%% x %.2f%%" \
  [um $die_width] [um $die_width] [um $notch_width] [um $notch_height] [um $notch_x] [um $notch_y] \
  [expr {100.0 * $notch_width / $die_width}] [expr {100.0 * $notch_height / $die_width}]]
puts [format "floorplan: L core %.1f um2, utilization %.2f%%" $l_area [expr {100.0 * $utilization}]]

set die_um [um $die_width]
initialize_floorplan -die_area [list 0 0 $die_um $die_um] -core_area [list 0 0 $die_um $die_um] -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]

# rows out of the notch; the row below it goes too, since its rail would reach into it
foreach row [$block getRows] {
  set origin [$row getOrigin]
  lassign $origin row_x row_y
  if {$row_y + $row_height < $notch_y} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set row_sites [expr {($notch_x - $row_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $row_sites $site_width
}

# notch blockages for cells, wires and the grid
set notch [list [um $notch_x] [um $notch_y] $die_um $die_um]
create_blockage -region $notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    create_obstruction -region $notch -layer [$layer getName]
  }
}

# macros, each bottom edge on the M4 pitch so that the macro pins meet the tracks
set macro_height [um [[[ord::get_db] findMaster $macro_cell] getHeight]]
set macro_width [um [[[ord::get_db] findMaster $macro_cell] getWidth]]
set pin_pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
proc on_pin_track {y} {
  return [expr {floor($y / $::pin_pitch) * $::pin_pitch}]
}
proc on_site {x} {
  set site_um [um $::site_width]
  return [expr {round($x / $site_um) * $site_um}]
}

set res_y [on_pin_track [expr {$die_um - $macro_height}]]
set res_x [on_site [expr {$res_buffer_west * $die_um}]]
foreach name $res_buffers {
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -location [list $res_x $res_y] -orientation MY -exact
  set res_x [on_site [expr {$res_x + $macro_width + $res_buffer_channel}]]
}

set plane_y [on_pin_track [expr {[um $notch_y] - $macro_height}]]
set plane_x [on_site [expr {$plane_row_west * $die_um}]]
foreach {west east} $plane_macros {
  set inst [find_macro $west]
  place_macro -macro_name [$inst getName] -location [list $plane_x $plane_y] -orientation MY -exact
  set plane_x [on_site [expr {$plane_x + $macro_width + $plane_channel}]]
  set inst [find_macro $east]
  place_macro -macro_name [$inst getName] -location [list $plane_x $plane_y] -orientation R0 -exact
  set plane_x [on_site [expr {$plane_x + $macro_width + $plane_pair_gap}]]
}
set plane_east [expr {$plane_x - $plane_pair_gap}]
puts [format "floorplan: plane row %.3f um long" [expr {$plane_east - $plane_row_west * $die_um}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail "macro [plain_name $inst] was not placed"
    }
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "floorplan: macro %-24s %-3s at (%.3f, %.3f)" [plain_name $inst] [$inst getOrient] [um $x] [um $y]]
  }
}

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# every row piece has a tap within reach
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set worst_reach 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_taps {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [lsort -integer [dict get $taps [$box yMin]]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend row_taps $x
      }
    }
  }
  if {[llength $row_taps] == 0} {
    fail "row [$row getName] at y [um [$box yMin]] has no tap"
  }
  set reach [expr {max([lindex $row_taps 0] - [$box xMin], [$box xMax] - [lindex $row_taps end])}]
  foreach left [lrange $row_taps 0 end-1] right [lrange $row_taps 1 end] {
    set reach [expr {max($reach, ($right - $left) / 2)}]
  }
  set worst_reach [expr {max($worst_reach, $reach)}]
}
puts [format "floorplan: farthest site from a tap in its row %.3f um" [um $worst_reach]]
if {[um $worst_reach] > $tap_reach} {
  fail "a site lies [um $worst_reach] um from the nearest tap"
}

# spare cell groups at the places of a table, each group's inputs on a tie
# cell of its own and its outputs open, kept from the placer and the repairs
if {$spare_table ne ""} {
  set orients {N R0 S R180 FN MY FS MX}
  set spare_groups [dict create]
  set table [open $spare_table]
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "group\t*" $line]} {
      continue
    }
    lassign [split $line "\t"] group name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || ![dict exists $orients $orient]} {
      fail "spare line '$line' names no known cell or orientation"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    dict lappend spare_groups $group $inst
  }
  close $table
  set spare_count 0
  dict for {group members} $spare_groups {
    set ties [lsearch -all -inline -glob [lmap inst $members {[$inst getMaster] getName}] TIELO*]
    if {[llength $ties] != 1} {
      fail "spare group $group has [llength $ties] tie cells"
    }
    set tie_net [odb::dbNet_create $block ${spare_prefix}${group}_low]
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ([string match TIELO* [[$inst getMaster] getName]] && [$iterm isOutputSignal])} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      incr spare_count
    }
    $tie_net setDoNotTouch 1
  }
  puts "floorplan: $spare_count spare cells in [dict size $spare_groups] groups from $spare_table"
}

# pins by group, spread evenly over each span and put on the layer's tracks
proc layer_tracks {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [lsort -integer -unique [$grid getGridY]]
  }
  return [lsort -integer -unique [$grid getGridX]]
}

proc nearest_free_track {tracks target taken} {
  set index [lsearch -sorted -integer -bisect $tracks [dbu $target]]
  for {set offset 0} {$offset < [llength $tracks]} {incr offset} {
    foreach candidate [list [expr {$index + $offset}] [expr {$index + 1 - $offset}]] {
      if {$candidate >= 0 && $candidate < [llength $tracks] && ![dict exists $taken $candidate]} {
        return $candidate
      }
    }
  }
  fail "no free track near $target"
}

suppress_message PPL 70
set placed_pins [dict create]
foreach {edge patterns first last} $pin_groups {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    if {[dict exists $placed_pins $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend group $name
        dict set placed_pins $name $edge
        break
      }
    }
  }
  set group [lsort -dictionary $group]
  set span [expr {($last - $first) * $die_um}]
  set pitch [expr {$span / max(1, [llength $group])}]
  set layer [expr {$edge eq "west" ? $pin_layer_west : $pin_layer_south}]
  set tracks [layer_tracks $layer]
  set taken [dict create]
  if {[dict exists $straps $layer]} {
    set strap [dict get $straps $layer]
    set half [expr {[dict get $strap width] / 2 + $strap_clearance}]
    set step [expr {[dict get $strap width] + [dict get $strap spacing]}]
    for {set index 0} {$index < [llength $tracks]} {incr index} {
      set along [um [lindex $tracks $index]]
      foreach net_offset [list 0 $step] {
        set center [expr {[dict get $strap offset] + $net_offset}]
        set phase [expr {fmod($along - $center + 1000 * [dict get $strap pitch], [dict get $strap pitch])}]
        if {$phase < $half || $phase > [dict get $strap pitch] - $half} {
          dict set taken $index 1
        }
      }
    }
  }
  set index 0
  foreach name $group {
    set track [nearest_free_track $tracks [expr {$first * $die_um + ($index + 0.5) * $pitch}] $taken]
    dict set taken $track 1
    set along [um [lindex $tracks $track]]
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0 $along] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along 0] -force_to_die_boundary
    }
    incr index
  }
  puts [format "floorplan: %2d pins on the %s edge from %.2f to %.2f um" [llength $group] $edge [expr {$first * $die_um}] [expr {$last * $die_um}]]
}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed_pins [plain_name $bterm]]} {
    fail "port [plain_name $bterm] is in no pin group"
  }
}

save_stage 1_floorplan
