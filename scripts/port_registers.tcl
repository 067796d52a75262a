source [file join [file dirname [info script]] check_session.tcl]

set spread_limit 30.0
set failures {}

# arrivals midway between early and late, as at the clock tree stage, of
# the registers alone
set latencies [dict create]
dict for {scene clocks} [register_latencies $modes] {
  dict for {clock pins} $clocks {
    dict for {pin latency} $pins {
      if {![dict exists $macros [file dirname $pin]]} {
        dict set latencies $scene $clock $pin $latency
      }
    }
  }
}

foreach mode $modes {
  set_scene $mode
  set port_instances [port_registers]
  if {![dict exists $latencies $mode]} {
    lappend failures "no register arrivals in $corner $mode"
    continue
  }

  # macros and clock gates on port paths are no registers here
  set registers [dict create]
  dict for {clock pins} [dict get $latencies $mode] {
    foreach pin [dict keys $pins] {
      dict set registers [file dirname $pin] 1
    }
  }
  set others {}
  foreach inst $port_instances {
    if {![dict exists $registers $inst]} {
      lappend others $inst
    }
  }
  if {[llength $others] > 0} {
    puts "port-registers: $corner $mode [llength $others] other cells on port paths left out: [join [lrange $others 0 9] {, }][expr {[llength $others] > 10 ? ", ..." : ""}]"
  }

  foreach clock [lsort [dict keys [dict get $latencies $mode]]] {
    set pins [dict get $latencies $mode $clock]
    set ports [dict filter $pins script {pin latency} {expr {[file dirname $pin] in $port_instances}}]
    if {[dict size $ports] == 0} {
      lappend failures "no port registers of $clock in $corner $mode"
      continue
    }
    set average [mean [dict values $ports]]
    set worst 0.0
    set worst_pin ""
    set over {}
    dict for {pin latency} $ports {
      set gap [expr {$latency - $average}]
      if {abs($gap) > abs($worst)} {
        set worst $gap
        set worst_pin $pin
      }
      if {abs($gap) > $spread_limit} {
        lappend over [list $pin $latency $gap]
      }
    }
    puts [format "port-registers: %s %s %s %d port registers, mean %.1f ps (%.1f ps over all %d registers), worst %+.1f ps at %s" \
      $corner $mode $clock [dict size $ports] $average [mean [dict values $pins]] [dict size $pins] $worst [file dirname $worst_pin]]
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 4] {
      lassign $entry pin latency gap
      puts [format "port-registers: %s %s %s over %.0f ps: %s at %.1f ps, %+.1f ps" $corner $mode $clock $spread_limit $pin $latency $gap]
    }
    if {[llength $over] > 0} {
      lappend failures [format "%d port registers of %s over %.0f ps from their mean in %s %s, the worst %s" \
        [llength $over] $clock $spread_limit $corner $mode [file dirname $worst_pin]]
    }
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
puts [format "port-registers: pass, %s every port register within %.0f ps of its clock's mean in both modes" $corner $spread_limit]
