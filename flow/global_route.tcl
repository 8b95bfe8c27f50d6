# Grebe global route set-up

# Pad and repair as in the earlier stages
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] repair_options.tcl]

# Let the repair after global routing take SLVT too
source [file join [file dirname [info script]] threshold.tcl]
allow_slvt
