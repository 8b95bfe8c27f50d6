# Grebe clock groups

# Registers that an input reaches through logic alone
proc input_registers {bterm} {
    set found {}
    set seen {}
    set nets [list [$bterm getNet]]
    for {set hop 0} {$hop < 16 && [llength $nets]} {incr hop} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    if {![string match ICG* [$master getName]]} {
                        lappend found $inst
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# The west group: every register that a west stream input reaches directly
proc west_group {} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match s_axis_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
            lappend registers {*}[input_registers $bterm]
        }
    }
    return [lsort -unique $registers]
}

# The clock gate (or the root net) above a register, through buffers and
# inverters
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set name [[$driver getMaster] getName]
        if {[string match ICG* $name]} {
            return $driver
        }
        if {![regexp {^(BUF|INV)} $name]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Registers behind a clock gate, through buffers and inverters
proc gate_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV)} $name]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[[$inst getMaster] isSequential]} {
                    lappend found $inst
                }
            }
        }
        set nets $next
    }
    return $found
}

# Nets of the unconditional buffers and inverters of the clk tree, from
# the port down, with their location and rising arrival at SS and FF
proc clock_taps {} {
    set block [ord::get_db_block]
    set port [$block findBTerm clk]
    set box [$port getBBox]
    set taps [list [list [$port getNet] [$box xMin] [$box yMin] \
        [rise_arrival [get_ports clk] slow] [rise_arrival [get_ports clk] fast]]]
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
                set pin [get_pins [$inst getName]/Y]
                set arrivals [list [rise_arrival $pin slow] [rise_arrival $pin fast]]
                if {"" ni $arrivals} {
                    lappend taps [list [$output getNet] {*}[$inst getLocation] {*}$arrivals]
                }
                lappend next [$output getNet]
            }
        }
        set frontier $next
    }
    return $taps
}

proc mean_register_arrival {insts corner} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [rise_arrival [get_pins [$inst getName]/CLK] $corner]}]
    }
    expr {$sum / [llength $insts]}
}

proc latest_register_arrival {insts corner} {
    tcl::mathfunc::max {*}[lmap inst $insts { rise_arrival [get_pins [$inst getName]/CLK] $corner }]
}
