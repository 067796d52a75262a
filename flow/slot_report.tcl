source [file join [file dirname [info script]] common.tcl]

if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
  read_db [setting LAYOUT_SLOT_DB [file join $flow_dir 6_detail_place.odb]]
}
set block [ord::get_db_block]

set table [open [file join $flow_dir slots.tsv]]
gets $table header
set report {}
set worst 0.0
set worst_name ""
set count 0
set far {}
while {[gets $table line] >= 0} {
  lassign [split $line \t] name slot_x slot_y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "slot register $name is gone"
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot([um $x] - $slot_x, [um $y] - $slot_y)}]
  lappend report [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $name $slot_x $slot_y [um $x] [um $y] $distance]
  if {$distance > $worst} {
    set worst $distance
    set worst_name $name
  }
  if {$distance > $slot_tolerance} {
    lappend far [format "%s %.3f um" $name $distance]
  }
  incr count
}
close $table

if {[info exists slot_report_file]} {
  set channel [open $slot_report_file w]
  puts $channel "instance\tslot_x_um\tslot_y_um\tx_um\ty_um\tdistance_um"
  puts $channel [join $report \n]
  close $channel
}

puts [format "slots: %d registers, worst %.3f um from its slot%s" $count $worst \
  [expr {$worst_name eq "" ? "" : " ($worst_name)"}]]
if {[llength $far] > 0} {
  foreach line [lrange $far 0 19] {
    puts "slots: $line"
  }
  fail "[llength $far] registers lie over $slot_tolerance um from their slots"
}
