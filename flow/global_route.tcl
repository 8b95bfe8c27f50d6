# Grebe global route set-up

# Pad and repair as in the earlier stages
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] repair_options.tcl]

