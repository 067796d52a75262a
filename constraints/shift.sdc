set parts [file join [file dirname [info script]] shift]
set shared [file join [file dirname [info script]] func]

# the clk period, which bounds the crossings
source [file join [file dirname [info script]] budgets.sdc]

source [file join $parts clocks.sdc]
source [file join $shared derates.sdc]
source [file join $parts mode.sdc]
source [file join $shared electrical.sdc]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

source [file join $parts core.sdc]
source [file join $parts ring.sdc]

# the crossings keep their functional bounds while shifting
source [file join $shared crossings.sdc]
