# Grebe repair options

# Hand the router's own hold repair options to every later repair of the
# flow. They come from the tool settings, so that this file names none.
if {[info exists ::env(HOLD_REPAIR_OPTIONS)] && [info procs flow_repair_timing_helper] eq ""} {
    rename repair_timing_helper flow_repair_timing_helper
    proc repair_timing_helper {args} {
        flow_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_OPTIONS)
    }
    puts "repair options: $::env(HOLD_REPAIR_OPTIONS)"
}
