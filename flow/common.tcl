source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
file mkdir $flow_dir
if {![info exists stage_start]} {
  set stage_start [clock milliseconds]
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc read_libraries {{corner SS}} {
  foreach lib [dict get $::corner_libs $corner] {
    read_liberty $lib
  }
}

proc set_wire_values {} {
  source [file join $::platform_dir setRC.tcl]
  foreach {layer resistance} $::upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer $::clock_wire_layer
}

# the count of SDC names that match nothing is kept for the stages that judge it
proc count_unmatched {log} {
  set ::sdc_unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $log]
  puts "constraints: $::sdc_unmatched names match nothing"
}

proc read_constraints {} {
  utl::teeStringBegin
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }
  count_unmatched [utl::teeStringEnd]
  set_wire_values
}

proc open_stage {name} {
  read_libraries
  read_db [file join $::flow_dir $name.odb]
  read_constraints
}

# both corners in each mode: scenes ss and ff time the functional mode,
# shift_ss and shift_ff the scan shift
proc read_modes {} {
  utl::teeStringBegin
  foreach sdc $::sdc_files {
    read_sdc -mode func $sdc
  }
  foreach sdc $::shift_sdc_files {
    read_sdc -mode shift $sdc
  }
  count_unmatched [utl::teeStringEnd]
}

proc open_corners {name} {
  define_corners {*}[dict keys $::timing_corners]
  dict for {corner lib_corner} $::timing_corners {
    foreach lib [dict get $::corner_libs $lib_corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db [file join $::flow_dir $name.odb]
  read_modes
  dict for {corner lib_corner} $::timing_corners {
    define_scene shift_$corner -mode shift -liberty [dict get $::corner_libs $lib_corner]
  }
  set_wire_values
}

proc save_stage {name {def 0}} {
  write_db [file join $::flow_dir $name.odb]
  if {$def} {
    write_def [file join $::flow_dir $name.def]
  }
  puts [format "runtime: %s %.1f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

proc spare_cell {inst} {
  return [string match ${::spare_prefix}* [plain_name $inst]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name"
  }
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc find_site {} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::site_name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  fail "no site $::site_name"
}

# notch width on the site grid and height on the row grid: a fixed size, or each the nearest
# to its share of the die
proc notch_size {die_width} {
  set site [find_site]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  if {$::fixed_notch ne ""} {
    lassign $::fixed_notch width height
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set notch_width [expr {round($width * $units)}]
    set notch_height [expr {round($height * $units)}]
    if {$notch_width % $site_width != 0 || $notch_height % $row_height != 0} {
      fail "notch $width x $height um is off the site or row grid"
    }
    return [list $notch_width $notch_height]
  }
  set notch_width [expr {round($die_width * $::notch_width_share / $site_width) * $site_width}]
  set notch_height [expr {round($die_width * $::notch_height_share / $row_height) * $row_height}]
  return [list $notch_width $notch_height]
}

proc notch_box {} {
  set die [[ord::get_db_block] getDieArea]
  lassign [notch_size [expr {[$die xMax] - [$die xMin]}]] notch_width notch_height
  return [list [expr {[$die xMax] - $notch_width}] [expr {[$die yMax] - $notch_height}] [$die xMax] [$die yMax]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc report_timing_summary {} {
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
  report_checks -path_delay max -group_path_count 20 -format end
  report_tns
  report_wns
  report_worst_slack -max
  puts [format "timing: worst setup slack %.1f ps, total negative slack %.1f ps at the slow corner" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return [lsort -unique $ports]
}

proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [plain_name $inst]
    if {$inst_name eq $name || [string first "$name." $inst_name] == 0 || [string first "$name/" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}
