# Grebe clock arrival helpers

# Rising-edge arrival of clk at a pin in one corner, midway between early
# and late, or an empty string where the pin sees no rising clk
proc rise_arrival {pin corner {clock clk}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set number {-?[0-9][0-9.]*}
    if {[regexp "\\($clock \\^\\) r ($number):($number)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Falling-edge arrival of a clock at a pin in one corner, counted from the
# edge at its source, midway between early and late
proc fall_arrival {pin corner {clock clk}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set number {-?[0-9][0-9.]*}
    if {![regexp "\\($clock v\\) r ---:--- f ($number):($number)" $text -> early late]} {
        return ""
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    return [expr {($early + $late) / 2.0 - $edge}]
}

# Arrival of a register's active edge. The lockup latches (DLL) open on the
# falling edge, and sign-off takes that edge for their clock latency.
proc active_arrival {pin corner {clock clk}} {
    if {[string match DLL* [get_property [get_cells -of_objects $pin] ref_name]]} {
        return [fall_arrival $pin $corner $clock]
    }
    return [rise_arrival $pin $corner $clock]
}

proc stack_srams {} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams $inst
        }
    }
    return $srams
}

# Clock pins of the flops that drive an SRAM's address, enable and data
# pins, found by walking back through the logic in front of them
proc sram_driver_clock_pins {inst} {
    set pins {}
    set seen {}
    set frontier {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^(raddr_in|ren_in|waddr_in|wen_in|wdata_in)} [[$iterm getMTerm] getName]]} {
            lappend frontier $iterm
        }
    }
    for {set level 0} {$level < 16 && [llength $frontier]} {incr level} {
        set next {}
        foreach sink $frontier {
            set net [$sink getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                if {[dict exists $seen [$driver getName]]} {
                    continue
                }
                dict set seen [$driver getName] 1
                set clock_pin [$driver findITerm CLK]
                if {[[$driver getMaster] isSequential] && $clock_pin ne "NULL"} {
                    lappend pins [get_pins [$driver getName]/CLK]
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
        }
        set frontier $next
    }
    return $pins
}

# Offset in one corner by which the SRAM clock leads the earliest flop
# that drives the SRAM
proc sram_clock_offset {inst corner} {
    set earliest ""
    foreach pin [sram_driver_clock_pins $inst] {
        set arrival [rise_arrival $pin $corner]
        if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
            set earliest $arrival
        }
    }
    set sram [rise_arrival [get_pins [$inst getName]/rclk] $corner]
    if {$earliest eq "" || $sram eq ""} {
        return ""
    }
    return [expr {$earliest - $sram}]
}

# Register clock pins by clock, the clock gates aside
proc register_clock_pins {} {
    set registers [dict create clk {} ring_clk {}]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        if {[$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/CLK]
        foreach clock {clk ring_clk} {
            if {[rise_arrival $pin slow $clock] ne ""} {
                dict lappend registers $clock $pin
                break
            }
        }
    }
    return $registers
}

proc mean_arrival {pins clock {corner slow}} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rise_arrival $pin $corner $clock]}]
    }
    expr {$sum / [llength $pins]}
}

# Delay buffers at the ring_clk root, from the port inwards. The layout
# tool adds a number to the name that each is given.
proc ring_delay_buffers {} {
    set buffers {}
    set net [[[ord::get_db_block] findBTerm ring_clk] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match ring_clock_delay_* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $buffers
        }
        lappend buffers $next
        set net [[$next findITerm Y] getNet]
    }
}

# Registers nearest the mean clk arrival at SS and at FF. The port budgets
# count their setup side from the first and their hold side from the
# second, as sign-off does with one corner loaded.
proc port_reference_pins {} {
    set pins [dict get [register_clock_pins] clk]
    set found [dict create]
    foreach {side corner} {late slow early fast} {
        set arrivals [lmap pin $pins { rise_arrival $pin $corner }]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set best ""
        foreach pin $pins arrival $arrivals {
            set gap [expr {abs($arrival - $mean)}]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $pin]
            }
        }
        dict set found $side [get_full_name [lindex $best 1]]
        puts [format "port reference: %s side counts from %s, %.1f ps from the mean at %s" \
            $side [get_full_name [lindex $best 1]] [lindex $best 0] $corner]
    }
    set ::port_reference_pins $found
}
