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
        # Once the tree is built, repair setup first, then count the port
        # budgets again from the registers at the means of the resized
        # block before hold is repaired. Setup repair resizes thousands of
        # cells, flops among them, and moved the mean arrival at FF by 7 ps.
        # It also pads hold unless its hold margin lies far below any slack.
        if {"-setup" ni $args && "-hold" ni $args && [info exists ::grebe_port_sdc]} {
            set hold_margin $::env(HOLD_SLACK_MARGIN)
            set ::env(HOLD_SLACK_MARGIN) -1000
            repair_timing_helper -setup {*}$args
            set ::env(HOLD_SLACK_MARGIN) $hold_margin
            port_reference_pins
            read_sdc $::grebe_port_sdc
            estimate_parasitics {*}$::grebe_parasitics
            repair_timing_helper -hold {*}$args
            return
        }
        set_dont_use [get_lib_cells $::env(SLVT_CELLS)]
        if {"-setup" in $args} {
            flow_repair_timing_helper {*}$args
        } else {
            flow_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_OPTIONS)
        }
        check_vt_share "the repair without SLVT"
        if {"-hold" ni $args} {
            allow_slvt
            flow_repair_timing_helper -setup {*}$::env(SLVT_REPAIR_OPTIONS)
            check_vt_share "the repair with SLVT"
        }
    }
    puts "repair options: $::env(HOLD_REPAIR_OPTIONS), then $::env(SLVT_REPAIR_OPTIONS) with SLVT"
}
