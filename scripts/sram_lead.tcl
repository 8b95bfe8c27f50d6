# SRAM clock lead and its slacks

# Load both corners, the signed-off layout and the functional constraints
define_corners ss ff
foreach lib $::env(LEAD_SS_LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LEAD_FF_LIBS) {
    read_liberty -corner ff $lib
}
read_db $::env(LEAD_ODB)
read_spef -corner ss $::env(LEAD_SS_SPEF)
read_spef -corner ff $::env(LEAD_FF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEAD_SDC)
source [file join [file dirname [info script]] .. flow clock_arrival.tcl]

# Read arrivals through the logger. OpenROAD prints report_arrival there,
# where with_output_to_variable catches nothing, so the flow's helper would
# find no arrival at all.
proc clock_edges {pin scene} {
    utl::redirectStringBegin
    report_arrival -scene $scene -digits 3 $pin
    set text [utl::redirectStringEnd]
    set number {-?[0-9][0-9.]*}
    if {[regexp "\\(clk \\^\\) r ($number):($number)" $text -> early late]} {
        return [list $early $late]
    }
    return ""
}
proc rise_arrival {pin corner {clock clk}} {
    set edges [clock_edges $pin $corner]
    if {$edges eq "" || $clock ne "clk"} {
        return ""
    }
    expr {([lindex $edges 0] + [lindex $edges 1]) / 2.0}
}

set report [open $::env(LEAD_REPORT) w]
proc say {text} {
    puts $::report $text
    puts "sram lead: $text"
}
say "$::env(LEAD_ODB) with $::env(LEAD_SS_SPEF) at SS and $::env(LEAD_FF_SPEF) at FF"

# Collect each SRAM with its data pins and its clock buffer
set srams {}
foreach inst [stack_srams] {
    set name [string map {\\ {}} [$inst getName]]
    set clock_net [[$inst findITerm rclk] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [[$iterm getInst] getName]
        }
    }
    set cell [get_cells -filter "ref_name == [[$inst getMaster] getName]" $name]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[regexp {^(raddr_in|ren_in|waddr_in|wen_in|wdata_in|wmask_in)} [get_property $pin lib_pin_name]]} {
            lappend inputs $pin
        }
    }
    lappend srams [dict create inst $inst name $name buffer $buffer inputs $inputs cell $cell]
}
set all_inputs [concat {*}[lmap sram $srams { dict get $sram inputs }]]
set all_macros [lmap sram $srams { dict get $sram cell }]

# Find the worst path end of a selection in one corner
proc worst_end {delay scene args} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc slack_of {end} {
    if {$end eq ""} {
        return "-"
    }
    format %.1f [get_property $end slack]
}

# Explain the lead that the worst SRAM input path sees at SS
say ""
say "### worst path into an SRAM at SS"
utl::redirectStringBegin
report_checks -path_delay max -scenes ss -to $all_inputs -format full_clock_expanded -digits 1
puts $report [utl::redirectStringEnd]
set path [worst_end max ss -to $all_inputs]
set start [get_property $path startpoint]
set launch_pin [get_pins [get_full_name [get_cells -of_objects $start]]/CLK]
set end_pin [get_property $path endpoint]
set macro [get_full_name [get_cells -of_objects $end_pin]]
set sram_clock [get_pins $macro/rclk]
foreach scene {ss ff} {
    lassign [clock_edges $launch_pin $scene] launch_early launch_late
    lassign [clock_edges $sram_clock $scene] sram_early sram_late
    say [format "%s: launch clock %.1f to %.1f ps, macro clock %.1f to %.1f ps, early to late" \
        $scene $launch_early $launch_late $sram_early $sram_late]
    say [format "%s: launch late less macro early %.1f ps, mid to mid %.1f ps" $scene \
        [expr {$launch_late - $sram_early}] [expr {($launch_late + $launch_early - $sram_late - $sram_early) / 2}]]
}

# Rank the flops that drive that SRAM by their clock arrival, as the clock
# report does, and place the launch flop among them
foreach sram $srams {
    if {[dict get $sram name] eq $macro} {
        set inst [dict get $sram inst]
    }
}
set drivers {}
foreach pin [sram_driver_clock_pins $inst] {
    lappend drivers [list [get_full_name $pin] [rise_arrival $pin ss] [rise_arrival $pin ff]]
}
set drivers [lsort -real -index 1 $drivers]
set launch_name [get_full_name $launch_pin]
set rank [lsearch -exact -index 0 $drivers $launch_name]
foreach scene {ss ff} index {1 2} {
    set earliest [lindex [lsort -real -index $index $drivers] 0]
    set sram_mid [rise_arrival $sram_clock $scene]
    say [format "%s: earliest driver %s at %.1f ps leads by %.1f ps, launch flop at %.1f ps leads by %.1f ps" $scene \
        [lindex $earliest 0] [lindex $earliest $index] [expr {[lindex $earliest $index] - $sram_mid}] \
        [lindex $drivers $rank $index] [expr {[lindex $drivers $rank $index] - $sram_mid}]]
}
say "launch flop is [expr {$rank + 1}] of [llength $drivers] driving flops by SS arrival, latest at [format %.1f [lindex $drivers end 1]] ps"

# Tabulate each SRAM's lead and the worst slacks of its input and read paths
proc sram_table {title} {
    global srams
    say ""
    say "### $title"
    say [format "%-44s %7s %7s %8s %8s %8s %8s %8s %8s" SRAM "lead SS" "lead FF" "in hold" "in hold" \
        "in setup" "rd setup" "rd hold" "rd hold"]
    say [format "%-44s %7s %7s %8s %8s %8s %8s %8s %8s" "" "" "" FF SS SS SS SS FF]
    set columns {in_hold_ff in_hold_ss in_setup_ss read_setup_ss read_hold_ss read_hold_ff}
    set worst [dict create]
    foreach sram $srams {
        set inst [dict get $sram inst]
        set inputs [dict get $sram inputs]
        set cell [dict get $sram cell]
        set row [list \
            [slack_of [worst_end min ff -to $inputs]] \
            [slack_of [worst_end min ss -to $inputs]] \
            [slack_of [worst_end max ss -to $inputs]] \
            [slack_of [worst_end max ss -from $cell]] \
            [slack_of [worst_end min ss -from $cell]] \
            [slack_of [worst_end min ff -from $cell]]]
        say [format "%-44s %7.1f %7.1f %8s %8s %8s %8s %8s %8s" [dict get $sram name] \
            [sram_clock_offset $inst ss] [sram_clock_offset $inst ff] {*}$row]
        foreach column $columns value $row {
            if {![dict exists $worst $column] || $value < [dict get $worst $column]} {
                dict set worst $column $value
            }
        }
    }
    say [format "%-44s %7s %7s %8s %8s %8s %8s %8s %8s" "worst" "" "" {*}[lmap column $columns { dict get $worst $column }]]
}

# Count the SRAM ends under the hold ECO's and the swap's margins, and name
# the worst ends of the block in each corner
proc block_summary {} {
    global all_inputs all_macros
    set counts {}
    foreach scene {ss ff} {
        set inputs [find_timing_paths -path_delay min -scenes $scene -to $all_inputs -slack_max 6 -group_path_count 100000 -endpoint_path_count 1]
        set reads [find_timing_paths -path_delay min -scenes $scene -from $all_macros -slack_max 6 -group_path_count 100000 -endpoint_path_count 1]
        lappend counts "[llength $inputs] inputs and [llength $reads] read ends at $scene"
    }
    set setup_inputs [find_timing_paths -path_delay max -scenes ss -to $all_inputs -slack_max 10 -group_path_count 100000 -endpoint_path_count 1]
    say "SRAM ends under 6 ps of hold: [join $counts {, }]; inputs under 10 ps of setup at ss: [llength $setup_inputs]"
    foreach delay {max min} {
        foreach scene {ss ff} {
            set end [worst_end $delay $scene]
            say [format "block %s at %s: %s ps, %s to %s" [expr {$delay eq "max" ? "setup" : "hold"}] $scene \
                [slack_of $end] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
}

sram_table "signed-off lead"
block_summary

# Collect the LVT data cells that the ECO's swap may take
set swap_margin 10
set db [ord::get_db]
set lvt_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} twin_name] || [$db findMaster $twin_name] eq "NULL"} {
        continue
    }
    if {[[$inst getMaster] isSequential] || [regexp {^(ICG|TAPCELL|FILLER|DECAP)} $master_name]
        || [regexp {^(clkbuf|clkload|sram_clock|ring_clock_delay)} [$inst getName]]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        }
    }
    lappend lvt_cells [list [string map {\\ {}} [$inst getName]] $twin_name $master_name $pins]
}
proc cell_slacks {} {
    global lvt_cells
    set slacks {}
    foreach cell $lvt_cells {
        set worst ""
        foreach pin [lindex $cell 3] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < 1e9 && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        lappend slacks $worst
    }
    return $slacks
}
set base_slacks [cell_slacks]
say ""
say "LVT data cells: [llength $lvt_cells]"

# Shift every SRAM clock by a lead change at FF and the same times the
# ratio at SS, through an assigned delay on its clock buffer. The mean of
# the early and late derates is one, so the mid arrival moves by the shift.
set slow_ratio $::env(LEAD_SLOW_RATIO)
foreach sram $srams {
    set buffer [dict get $sram buffer]
    foreach scene {ss ff} {
        dict set buffer_delay $buffer $scene [expr {[rise_arrival [get_pins $buffer/Y] $scene] - [rise_arrival [get_pins $buffer/A] $scene]}]
    }
}
proc shift_leads {fast_shift} {
    global srams buffer_delay slow_ratio
    foreach sram $srams {
        set buffer [dict get $sram buffer]
        foreach scene {ss ff} shift [list [expr {$slow_ratio * $fast_shift}] $fast_shift] {
            set delay [expr {[dict get $buffer_delay $buffer $scene] - $shift}]
            if {$delay < 0} {
                error "sram lead: $buffer cannot lose $shift ps at $scene"
            }
            set_assigned_delay -cell -rise -scene $scene -from [get_pins $buffer/A] -to [get_pins $buffer/Y] $delay
        }
    }
}

# Swap a list of cells as the ECO does, in its batches, then put them back
# and return the count swapped with the leakage saved at SS
proc failing_cells {margin} {
    set names [dict create]
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
        foreach point [get_property $end points] {
            foreach load [get_pins -of_objects [get_nets -of_objects [get_property $point pin]]] {
                set load_name [get_full_name $load]
                dict set names [string range $load_name 0 [expr {[string last / $load_name] - 1}]] 1
            }
        }
    }
    return $names
}
proc leakage {names} {
    set scene [sta::find_scene ss]
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [lindex [sta::instance_power [get_cells $name] $scene] 2]}]
    }
    return $sum
}
proc swap_trial {cells margin} {
    set before [leakage [lmap cell $cells { lindex $cell 0 }]]
    set kept $cells
    set swapped {}
    foreach batch {2000 250 30} {
        set next {}
        for {set first 0} {$first < [llength $kept]} {incr first $batch} {
            set entries [lrange $kept $first [expr {$first + $batch - 1}]]
            foreach entry $entries {
                replace_cell [lindex $entry 0] [lindex $entry 1]
            }
            while {[llength $entries] && [worst_slack -max] < $margin} {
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
                foreach entry $back {
                    replace_cell [lindex $entry 0] [lindex $entry 2]
                }
                lappend next {*}$back
                set entries $rest
            }
            lappend swapped {*}$entries
        }
        set kept $next
    }
    set after [leakage [lmap cell $cells { lindex $cell 0 }]]
    set worst [worst_slack -max]

    # Restore the layout's own thresholds
    foreach entry $swapped {
        replace_cell [lindex $entry 0] [lindex $entry 2]
    }
    return [list [llength $swapped] [expr {($before - $after) * 1e6}] $worst]
}

# Time each shift of the lead, and find the LVT cells whose worst slack it
# moves, which are those on the SRAM input and read paths
set shifted {}
foreach fast_shift $::env(LEAD_SHIFTS_PS) {
    shift_leads $fast_shift
    sram_table [format "lead moved by %+g ps at FF, %+.0f ps at SS" $fast_shift [expr {$slow_ratio * $fast_shift}]]
    block_summary
    set slacks [cell_slacks]
    set moved {}
    set gained 0
    set lost 0
    foreach cell $lvt_cells base $base_slacks slack $slacks {
        if {$base eq "" || $slack eq "" || abs($slack - $base) < 0.5} {
            continue
        }
        lappend moved $cell
        if {$base <= $swap_margin && $slack > $swap_margin} {
            incr gained
        }
        if {$base > $swap_margin && $slack <= $swap_margin} {
            incr lost
        }
    }
    say "LVT cells whose worst slack moves: [llength $moved], newly above $swap_margin ps: $gained, newly under: $lost"
    dict set shifted $fast_shift $moved
    shift_leads 0
}

# Swap the moved cells that the lower leads free, at the signed-off lead
# and at each lower one, so that the difference is the lead's own gain
foreach fast_shift $::env(LEAD_SHIFTS_PS) {
    if {$fast_shift >= 0} {
        continue
    }
    set trial_cells [dict get $shifted $fast_shift]
    foreach shift [list 0 $fast_shift] {
        shift_leads $shift
        lassign [swap_trial $trial_cells $swap_margin] count saved worst
        say [format "swap of the %d moved cells with the lead moved by %+g ps at FF: %d swapped, %.3f uW saved at SS, worst setup %.1f ps" \
            [llength $trial_cells] $shift $count $saved $worst]
    }
    shift_leads 0
}
close $report
