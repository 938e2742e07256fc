# Clock leaf trim of release 1.5

# On the 1.5 layout the trim ran out of its 30 rounds at 27.2 ps, and the post-route repair's new
# wires then took the register skew to 31.4 ps on the final extraction (1.4: 26.6 and 28.1 ps). The
# trim is given twice the rounds and a target that leaves 5 ps below the 30 ps limit for that growth.
source [file join [file dirname [info script]] clock_trim.tcl]
set ::clock_trim_target 25.0
set ::clock_trim_rounds 60
