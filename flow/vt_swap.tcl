# Grebe threshold voltage recovery

# Swap cells to their slower twins where setup slack allows, first SLVT to
# LVT and then LVT to RVT. The twins share footprint and pins, so the routed
# wires stay as they are. Clock tree cells, clock gates, flops and latches
# keep their threshold, because a clock pin of another threshold loads the
# tree differently and moves its arrivals.
set margin $::env(ECO_SETUP_MARGIN_PS)
set db [ord::get_db]
proc swap_candidates {from to margin} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" twin_name]} {
            continue
        }
        if {[$master isSequential] || [regexp {^(ICG|TAPCELL|FILLER|DECAP)} $name] || [regexp {^(clkbuf|clkload|sram_clock|ring_clock_delay|west_clock)} [$inst getName]]} {
            continue
        }
        if {[[ord::get_db] findMaster $twin_name] eq "NULL"} {
            continue
        }

        # Take the worst setup slack at any signal pin of the cell
        set worst ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$slack ne "" && $slack < 1e9 && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst ne "" && $worst > $margin} {
            lappend candidates [list [string map {\\ {}} [$inst getName]] $name $twin_name $worst]
        }
    }
    lsort -real -decreasing -index 3 $candidates
}

proc swap_cells {entries to_twin} {
    foreach entry $entries {
        lassign $entry name master_name twin_name
        if {$to_twin} {
            replace_cell $name $twin_name
        } else {
            replace_cell $name $master_name
        }
    }
}

# Swap in batches from the most slack down. Where a batch takes the worst
# slack under the margin, its cells on the failing paths keep LVT.
proc failing_cells {margin} {
    set names [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
                set pin_name [get_full_name $load]
                dict set names [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]] 1
            }
        }
    }
    return $names
}
proc swap_pass {candidates batch margin} {
    set swapped 0
    set kept {}
    for {set first 0} {$first < [llength $candidates]} {incr first $batch} {
        set entries [lrange $candidates $first [expr {$first + $batch - 1}]]
        swap_cells $entries 1
        while {[worst_slack -max] < $margin} {
            set failing [failing_cells $margin]
            set back {}
            set rest {}
            foreach entry $entries {
                if {[dict exists $failing [lindex $entry 0]]} {
                    lappend back $entry
                } else {
                    lappend rest $entry
                }
            }
            if {![llength $back]} {
                set back $entries
                set rest {}
            }
            swap_cells $back 0
            lappend kept {*}$back
            set entries $rest
        }
        incr swapped [llength $entries]
    }
    puts "vt swap: $swapped of [llength $candidates] cells swapped in batches of $batch"
    return $kept
}

# Try the cells kept on failing paths again in smaller batches
# A block that misses setup keeps its worst slack as the floor, so that
# the swaps never make it worse.
foreach {from to} {SL L L R} {
    set candidates [swap_candidates $from $to $margin]
    set floor [expr {min($margin, [worst_slack -max])}]
    puts "vt swap: [llength $candidates] ${from}VT cells above $margin ps of setup slack, floor [format %.1f $floor] ps"
    set kept $candidates
    foreach batch {2000 250 30} {
        set kept [swap_pass $kept $batch $floor]
    }
    puts "vt swap: [expr {[llength $candidates] - [llength $kept]}] cells now ${to}VT, [llength $kept] kept ${from}VT,\
        worst setup slack [format %.1f [worst_slack -max]] ps"
}
