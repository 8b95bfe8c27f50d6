# Grebe global route set-up

# Pad and repair as in the earlier stages
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] repair_options.tcl]

# Count the port budgets from the registers at the means of the block that
# the repair leaves after its setup pass (Repair options)
source [file join [file dirname [info script]] clock_arrival.tcl]
set ::clock_tree_built 1
set ::grebe_port_sdc $::env(GREBE_SDC)
set ::grebe_parasitics -global_routing
