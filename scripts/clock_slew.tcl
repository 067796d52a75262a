source [file join [file dirname [info script]] check_session.tcl]

# the limit in ps from the make target, 60 unless a release sets its own
set slew_limit [setting CLOCK_SLEW_LIMIT_PS 60.0]
if {![string is double -strict $slew_limit] || $slew_limit <= 0} {
  fail "clock slew limit CLOCK_SLEW_LIMIT_PS '$slew_limit' is not a positive number of ps"
}
set limit_text [format %g $slew_limit]
set failures {}

foreach mode $modes {
  set_scene $mode
  set registers [register_clock_pins]
  set pins [clock_tree_pins]
  set kinds [dict create]
  set worst 0.0
  set worst_pin ""
  set worst_register 0.0
  set worst_register_pin ""
  set over {}
  dict for {name pin} $pins {
    set kind [pin_kind $pin $registers]
    dict incr kinds $kind

    # the greatest of the late rising and falling slews
    with_output_to_variable text [list report_slews -scenes $mode -digits 3 $pin]
    set slews [lmap {- early late} [regexp -all -inline {[\^v] (-?[\d.]+):(-?[\d.]+)} $text] {set late}]
    if {[llength $slews] == 0} {
      fail "no slew at $name in $corner $mode: [string trim $text]"
    }
    set slew [tcl::mathfunc::max {*}$slews]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$kind eq "register" && $slew > $worst_register} {
      set worst_register $slew
      set worst_register_pin $name
    }
    if {$slew > $slew_limit} {
      lappend over [list $name $slew]
    }
  }

  set counts {}
  foreach kind {register macro "clock gate" buffer "other gate"} {
    if {[dict exists $kinds $kind]} {
      lappend counts "[dict get $kinds $kind] $kind"
    }
  }
  puts [format "clock-slew: %s %s %d pins (%s), worst %.1f ps at %s" $corner $mode [dict size $pins] [join $counts {, }] $worst $worst_pin]
  puts [format "clock-slew: %s %s worst register clock pin %.1f ps at %s" $corner $mode $worst_register $worst_register_pin]
  if {[dict size $pins] == 0} {
    lappend failures "no clock pins in $corner $mode"
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 4] {
    puts [format "clock-slew: %s %s over %s ps: %s %.1f ps" $corner $mode $limit_text {*}$entry]
  }
  if {[llength $over] > 0} {
    lappend failures [format "%d pins over %s ps in %s %s, the worst %s" [llength $over] $limit_text $corner $mode $worst_pin]
  }
}

set unannotated [unannotated_clock_drivers]
if {[llength $unannotated] > 0} {
  lappend failures "[llength $unannotated] clock nets without parasitics, driven by [join [lrange $unannotated 0 4] {, }]"
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts [format "clock-slew: pass, %s every clock pin at most %s ps in both modes" $corner $limit_text]
