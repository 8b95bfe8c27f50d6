# Grebe clock tree completion

source [file join [file dirname [info script]] clock_arrival.tcl]

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(GREBE_SDC)
estimate_parasitics -placement

# Collect the port's net and the outputs of the unconditional buffers and
# inverters of the clk tree that carry its rising edge, with their arrivals.
# Nets behind a clock gate are left out, because the SRAMs run on every
# cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {slow fast}
set port [$block findBTerm clk]
set port_box [$port getBBox]
set taps [list [list [$port getNet] [$port_box xMin] [$port_box yMin] \
    {*}[lmap corner $corners { rise_arrival [get_ports clk] $corner }]]]
set frontier [list [$port getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            set arrivals [lmap corner $corners { rise_arrival [get_pins [$inst getName]/Y] $corner }]
            if {"" ni $arrivals} {
                lappend taps [list [$output getNet] {*}[$inst getLocation] {*}$arrivals]
            }
            lappend next [$output getNet]
        }
    }
    set frontier $next
}
puts "clock tree: [llength $taps] clk nets to hang the SRAMs on"

# Hang each SRAM on a tap that leads the flops driving it by the wanted
# offset at FF, through a buffer of its own near the pins. Each micron
# to the tap costs as much as a picosecond of extra lead. The buffer and
# its wire add delay, so a short offset is taken again from a tap that is
# earlier by the shortfall.
set wanted_fast $::env(SRAM_CLOCK_LEAD_PS)
set buffer_master $::env(SRAM_CLOCK_BUFFER)
set hung 0
foreach inst [stack_srams] {
    set name [$inst getName]
    set earliest_fast ""
    foreach pin [sram_driver_clock_pins $inst] {
        set arrival [rise_arrival $pin fast]
        if {$arrival ne "" && ($earliest_fast eq "" || $arrival < $earliest_fast)} {
            set earliest_fast $arrival
        }
    }
    if {$earliest_fast eq ""} {
        error "clock tree: no clocked flop drives $name"
    }
    set pin_box [[$inst findITerm rclk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Stand the buffer a few rows clear of the halo, where the rails are
    # fed from both sides
    set macro_box [$inst getBBox]
    set clearance [expr {round(5.0 * $dbu)}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - $clearance}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $clearance}]
    }

    # Allow 35 ps at FF for the buffer and its wires on the first try
    set latest [expr {$earliest_fast - $wanted_fast - 35.0}]
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        set best ""
        foreach tap $taps {
            lassign $tap net x y slow fast
            if {$fast eq "" || $fast > $latest} {
                continue
            }
            set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            set cost [expr {$distance + $latest - $fast}]
            if {$best eq "" || $cost < [lindex $best 2]} {
                set best [list $net $distance $cost $fast]
            }
        }
        if {$best eq ""} {
            error "clock tree: no clk net reaches $name by $latest ps at FF"
        }
        set net [lindex $best 0]
        foreach pin {rclk wclk} {
            [$inst findITerm $pin] connect $net
        }
        insert_buffer -buffer_cell $buffer_master \
            -load_pins [get_pins [list $name/rclk $name/wclk]] \
            -location [list [expr {double($buffer_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
            -buffer_name sram_clock_$hung -net_name sram_clock_$hung
        set buffer_net [[$inst findITerm rclk] getNet]
        foreach iterm [$buffer_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        estimate_parasitics -placement
        set offset [sram_clock_offset $inst fast]
        puts [format "clock tree: %s on %s, %.1f um away, leads by %.1f ps at FF" \
            $name [$net getName] [lindex $best 1] $offset]
        if {$offset >= $wanted_fast} {
            break
        }
        odb::dbInst_destroy $buffer
        foreach pin {rclk wclk} {
            [$inst findITerm $pin] disconnect
        }
        odb::dbNet_destroy $buffer_net
        set latest [expr {[lindex $best 3] - ($wanted_fast - $offset) - 1.0}]
    }
    if {$offset < $wanted_fast} {
        error "clock tree: $name leads by only $offset ps at FF"
    }
    set_dont_touch [get_cells [$buffer getName]]
    incr hung
}

# Delay the ring_clk tree to the mean latency of the clk tree at SS. In
# shift both clocks come from one tester source and are timed together,
# so the lockup hop and the handshake's crossings see the gap between the
# trees, and the ring tree is the far shorter one. Buffers go in at its root.
# The estimates read the routed clk tree slow, so the hold ECO matches the
# two again on the routed block.
set registers [register_clock_pins]
set core_mean [mean_arrival [dict get $registers clk] clk]
set ring_pins [dict get $registers ring_clk]
set ring_port [$block findBTerm ring_clk]
set ring_box [$ring_port getBBox]
set ring_location [list [expr {double([$ring_box xMin]) / $dbu}] [expr {double([$ring_box yMin]) / $dbu - 1.0}]]
set ring_mean [mean_arrival $ring_pins ring_clk]
set step 0.0
for {set added 0} {$added < 16} {incr added} {
    if {$core_mean - $ring_mean < $step / 2} {
        break
    }
    insert_buffer -buffer_cell $::env(RING_CLOCK_DELAY_BUFFER) -net [get_nets ring_clk] \
        -location $ring_location -buffer_name ring_clock_delay_$added -net_name ring_clock_delay_$added
    set_dont_touch [get_cells [[lindex [ring_delay_buffers] 0] getName]]
    estimate_parasitics -placement
    set before $ring_mean
    set ring_mean [mean_arrival $ring_pins ring_clk]
    set step [expr {$ring_mean - $before}]
}
puts [format "clock tree: %d buffers at the ring_clk root, mean latency %.1f ps against %.1f ps on clk at SS" \
    $added $ring_mean $core_mean]

# Order the scan chains by clock leaf, so that few shift paths cross
# between leaves and need hold buffers
source [file join [file dirname [info script]] scan_order.tcl]

# Repair setup and hold on the built tree, then legalise
source [file join [file dirname [info script]] repair_options.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
source [file join [file dirname [info script]] channel_flops.tcl]
if {[move_channel_flops]} {
    detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Report the clock slews at SS against their aims. The builder aims only at
# register pins. A gate's own clock input may be slower, because the gate's
# output edge barely follows it and its enable setup grows by under 3 ps up
# to the gate aim.
set worst [dict create register 0.0 gate 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if {[rise_arrival $pin slow] eq "" && [rise_arrival $pin slow ring_clk] eq ""} {
        continue
    }
    set kind [expr {[string match ICG* [$master getName]] ? "gate" : "register"}]
    dict set worst $kind [expr {max([dict get $worst $kind], [get_property $pin slew_max_rise])}]
}
puts [format "clock tree: clock slew at SS up to %.1f ps at registers (aim %s ps), %.1f ps at gates (aim %s ps)" \
    [dict get $worst register] $::env(CTS_LEAF_SLEW_PS) [dict get $worst gate] $::env(CTS_GATE_SLEW_PS)]

