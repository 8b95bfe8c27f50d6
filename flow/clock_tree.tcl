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

# Clock the west port registers ahead of the rest. Every register that a
# west input reaches directly stands behind a clock gate of its own, and
# each such gate is hung on an earlier point of the tree through a buffer
# beside it, so that its registers lead the mean arrival at FF by
# WEST_CLOCK_LEAD_PS and the inputs hold without delay cells (plan, Clock
# tree). A gate that also clocks other registers stops the step.
source [file join [file dirname [info script]] clock_groups.tcl]
set group [west_group]
set gates {}
foreach inst $group {
    set gate [clock_gate_of $inst]
    if {$gate eq ""} {
        error "clock tree: [$inst getName] has no clock gate of its own"
    }
    if {$gate ni $gates} {
        lappend gates $gate
    }
}
foreach gate $gates {
    foreach inst [gate_registers $gate] {
        if {$inst ni $group} {
            error "clock tree: [$gate getName] also clocks [$inst getName], outside the west group"
        }
    }
}
set wanted $::env(WEST_CLOCK_LEAD_PS)
set window $::env(WEST_CLOCK_WINDOW_PS)
set mean_fast [mean_arrival [dict get [register_clock_pins] clk] clk fast]
set taps [clock_taps]

# Hang a gate's clock pin, already on the tap, behind a new buffer halfway
proc hang_gate {name index tap_x tap_y gate_x gate_y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(WEST_CLOCK_BUFFER) -load_pins [get_pins $name/CLK] \
        -location [list [expr {($tap_x + $gate_x) / 2.0 / $dbu}] [expr {($tap_y + $gate_y) / 2.0 / $dbu}]] \
        -buffer_name west_clock_$index -net_name west_clock_$index
    estimate_parasitics -placement
    set clock_pin [[[ord::get_db_block] findInst $name] findITerm CLK]
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
}

set port_net [[$block findBTerm clk] getNet]
set root_net ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
        set root_net [[[$iterm getInst] findITerm Y] getNet]
    }
}

set hung 0
foreach gate $gates {
    set name [$gate getName]
    set registers [gate_registers $gate]
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set held [$gate isDoNotTouch]
    set depth [expr {[latest_register_arrival $registers fast] - [rise_arrival [get_pins $name/CLK] fast]}]
    lassign [$gate getLocation] gate_x gate_y

    # Try the nearest taps that are early enough, each through a buffer
    # halfway to the gate, and the root buffer's net also wired straight
    # to the gate. Keep a trial whose lead falls in the window, else one up
    # to 30 ps over it, which delay buffers trim, else one at most 6 ps
    # short of it, else one further over. Hung on the port's net behind
    # five delay buffers, the E0 gates left their registers' paths without
    # a shared clock path and took hundreds of hold buffers there. A
    # straight wire on the root's net delays every register alike; on a
    # lower net it delayed only the registers below it, and from the port
    # it left the gate an edge of 290 ps at SS. The SRAM clock buffers'
    # nets are no taps.
    set latest [expr {$mean_fast - $wanted - $depth}]
    set candidates {}
    foreach tap $taps {
        lassign $tap net x y slow fast
        if {$fast > $latest || $net eq $old_net || [string match sram_clock_* [$net getName]]} {
            continue
        }
        set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
        lappend candidates [list [expr {$fast < $latest - 40.0}] $distance $net $x $y]
    }
    set trials {}
    $gate setDoNotTouch 0
    set candidates [lsort -integer -index 0 [lsort -real -index 1 $candidates]]
    set early [lsearch -all -inline -index 0 $candidates 1]
    foreach candidate [concat [lrange [lsearch -all -inline -index 0 $candidates 0] 0 11] $early] {
        lassign $candidate too_early distance net tap_x tap_y
        foreach wiring {buffered straight} {
            if {$wiring eq "straight" && $net ne $root_net} {
                continue
            }
            $clock_pin disconnect
            $clock_pin connect $net
            if {$wiring eq "buffered"} {
                set buffer [hang_gate $name $hung $tap_x $tap_y $gate_x $gate_y]
            } else {
                estimate_parasitics -placement
            }
            set lead [expr {$mean_fast - [latest_register_arrival $registers fast]}]
            puts [format "clock tree: %s on %s, %.1f um away, %s, its latest register leads by %.1f ps at FF" \
                $name [$net getName] $distance $wiring $lead]
            set fit [expr {$lead < $wanted - 6.0 ? 4 : $lead > $wanted + $window + 30.0 ? 3 :
                $lead < $wanted ? 2 : $lead > $wanted + $window ? 1 : 0}]
            lappend trials [list [expr {$fit == 2 ? -$lead : $lead}] $fit $too_early $wiring $net $tap_x $tap_y]
            if {$wiring eq "buffered"} {
                set buffer_net [[$buffer findITerm Y] getNet]
                odb::dbInst_destroy $buffer
                $clock_pin disconnect
                odb::dbNet_destroy $buffer_net
            }
            $clock_pin disconnect
        }
    }
    set trials [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 0 $trials]]]
    set chosen [lindex $trials 0]
    if {$chosen eq "" || [lindex $chosen 1] == 4} {
        $clock_pin connect $old_net
        $gate setDoNotTouch $held
        error "clock tree: no clk net gives $name a lead of $wanted ps at FF"
    }
    lassign $chosen lead fit too_early wiring net tap_x tap_y
    set lead [expr {abs($lead)}]
    $clock_pin connect $net
    set tap_inst ""
    if {$wiring eq "buffered"} {
        set tap_inst [hang_gate $name $hung $tap_x $tap_y $gate_x $gate_y]
    }
    estimate_parasitics -placement

    # Trim a lead over the window with delay buffers beside the gate, each
    # sized to land the lead in the window, else as near over the aim as
    # it goes
    set trimmed 0
    while {$lead > $wanted + $window && $trimmed < 6} {
        insert_buffer -buffer_cell $::env(RING_CLOCK_DELAY_BUFFER) -load_pins [get_pins $name/CLK] \
            -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
            -buffer_name west_clock_delay_$hung -net_name west_clock_delay_$hung
        set buffer_net [$clock_pin getNet]
        foreach iterm [$buffer_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        set best ""
        foreach candidate $::env(WEST_CLOCK_DELAY_BUFFERS) {
            $buffer swapMaster [[ord::get_db] findMaster $candidate]
            estimate_parasitics -placement
            set trimmed_lead [expr {$mean_fast - [latest_register_arrival $registers fast]}]
            if {$trimmed_lead >= $wanted && ($best eq "" || $trimmed_lead < [lindex $best 0])} {
                set best [list $trimmed_lead $candidate]
            }
        }
        if {$best eq ""} {
            set input [[$buffer findITerm A] getNet]
            $clock_pin disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
            $clock_pin connect $input
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        set_dont_touch [get_cells [$buffer getName]]
        set lead [lindex $best 0]
        incr trimmed
    }

    # Then size the tap's buffer down to the smallest lead over the aim
    set through straight
    if {$tap_inst ne ""} {
        set master_name $::env(WEST_CLOCK_BUFFER)
        foreach candidate $::env(WEST_CLOCK_TRIM_BUFFERS) {
            $tap_inst swapMaster [[ord::get_db] findMaster $candidate]
            estimate_parasitics -placement
            set sized_lead [expr {$mean_fast - [latest_register_arrival $registers fast]}]
            if {$sized_lead >= $wanted && $sized_lead < $lead} {
                set lead $sized_lead
                set master_name $candidate
            }
        }
        $tap_inst swapMaster [[ord::get_db] findMaster $master_name]
        set_dont_touch [get_cells [$tap_inst getName]]
        set through "a $master_name"
    }
    estimate_parasitics -placement
    puts [format "clock tree: %s, latest register %.1f ps ahead of the mean at FF, on %s through %s and %d delay buffers" \
        $name [expr {$mean_fast - [latest_register_arrival $registers fast]}] [$net getName] $through $trimmed]
    $gate setDoNotTouch $held
    incr hung
}
estimate_parasitics -placement
set west_slow [mean_register_arrival $group slow]
set west_fast [mean_register_arrival $group fast]
set registers [register_clock_pins]
puts [format "clock tree: %d west registers behind %d gates lead the mean by %.1f ps at SS and %.1f ps at FF" \
    [llength $group] [llength $gates] [expr {[mean_arrival [dict get $registers clk] clk slow] - $west_slow}] \
    [expr {[mean_arrival [dict get $registers clk] clk fast] - $west_fast}]]

# Count the port budgets from the register nearest the slow corner's mean
# for setup and the fast corner's for hold, as sign-off does with one
# corner loaded
port_reference_pins
read_sdc $::env(GREBE_SDC)

# Order the scan chains by clock leaf, so that few shift paths cross
# between leaves and need hold buffers
source [file join [file dirname [info script]] scan_order.tcl]

# Repair setup and hold on the built tree, then legalise
source [file join [file dirname [info script]] repair_options.tcl]
set ::grebe_port_sdc $::env(GREBE_SDC)
set ::grebe_parasitics -placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
source [file join [file dirname [info script]] channel_flops.tcl]
if {[move_channel_flops]} {
    detailed_placement
}

# Read the port paths' setup after the hold repair, and repair what it
# left short
source [file join [file dirname [info script]] port_paths.tcl]
estimate_parasitics -placement
if {[repair_port_setup "tree step"]} {
    detailed_placement
    if {[move_channel_flops]} {
        detailed_placement
    }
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

