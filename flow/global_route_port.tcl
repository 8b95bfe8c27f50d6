# Grebe port paths after global route

# Read the port paths' setup after the hold repair, and repair what it
# left short, with the changed nets routed again
source [file join [file dirname [info script]] port_paths.tcl]
source [file join [file dirname [info script]] channel_flops.tcl]
if {[repair_port_setup "global route"]} {
    global_route -start_incremental
    detailed_placement
    if {[move_channel_flops]} {
        detailed_placement
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    write_guides $::env(RESULTS_DIR)/route.guide
}
