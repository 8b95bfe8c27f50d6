# Grebe repair options

# Wrap the flow's timing repair: first in LVT and RVT, with the router's own
# hold repair options from the tool settings, then once more for setup with
# SLVT allowed, changing only the cells of the paths that still fail. A
# single pass with SLVT sizes every cell together and spreads SLVT over paths
# that met.
source [file join [file dirname [info script]] threshold.tcl]
if {[info procs flow_repair_timing_helper] eq ""} {
    rename repair_timing_helper flow_repair_timing_helper
    proc repair_timing_helper {args} {
        set_dont_use [get_lib_cells $::env(SLVT_CELLS)]
        flow_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_OPTIONS)
        check_vt_share "the repair without SLVT"
        if {"-hold" ni $args} {
            allow_slvt
            flow_repair_timing_helper -setup {*}$::env(SLVT_REPAIR_OPTIONS)
            check_vt_share "the repair with SLVT"
        }
    }
    puts "repair options: $::env(HOLD_REPAIR_OPTIONS), then $::env(SLVT_REPAIR_OPTIONS) with SLVT"
}
