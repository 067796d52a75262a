source [file join [file dirname [info script]] .. flow common.tcl]

# the hold buffers of one stage's database, a name a line
set database [setting HOLD_NAMES_DB ""]
set output [setting HOLD_NAMES_OUT ""]
if {$database eq "" || ![file isfile $database]} {
  fail "HOLD_NAMES_DB '$database' is no database"
}
if {$output eq ""} {
  fail "no output file named in HOLD_NAMES_OUT"
}
read_db $database
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set channel [open $output w]
puts $channel [join [lsort -dictionary $names] \n]
close $channel
puts "hold-names: [llength $names] hold buffers in $database"
