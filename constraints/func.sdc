set parts [file join [file dirname [info script]] func]

# the clk period and port budgets of this configuration
source [file join [file dirname [info script]] budgets.sdc]

source [file join $parts clocks.sdc]
source [file join $parts derates.sdc]
source [file join $parts mode.sdc]
source [file join $parts electrical.sdc]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

source [file join $parts residual.sdc]
source [file join $parts decision.sdc]
source [file join $parts ring.sdc]
source [file join $parts resets.sdc]
source [file join $parts scan.sdc]

source [file join $parts crossings.sdc]
