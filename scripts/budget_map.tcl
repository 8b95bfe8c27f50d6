# Setup budget of a routed layout at the period of the committed constraints:
# every failing endpoint by unit and pipeline stage, and the worst path of
# each hard path of the plan (section "The 1.2 GHz grade")
#
# MAP_LIBS libraries, MAP_ODB layout, MAP_SPEF parasitics, MAP_SDC
# constraints, MAP_REPORT output

foreach lib $::env(MAP_LIBS) {
    read_liberty $lib
}
read_db $::env(MAP_ODB)
read_spef $::env(MAP_SPEF)
set ::clock_tree_built 1
source $::env(MAP_SDC)
set_propagated_clock [all_clocks]

# Unit of a pin: the instance path down to the first u_ level, with lane
# indices kept; stage: the E or S number in the register's name
proc unit_of {name} {
    set parts {}
    foreach part [split [string map {\\ {}} $name] .] {
        lappend parts $part
        if {[string match u_* $part]} {
            break
        }
    }
    if {[llength $parts] > 3} {
        return "top"
    }
    join $parts .
}
proc stage_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {_([es])([0-9]+)(\[|_|\$|\.|$)} $name -> kind stage]} {
        return "[string toupper $kind]$stage"
    }
    if {[string match *u_ram* $name] || [string match *u_sram* $name]} {
        return "SRAM"
    }
    if {[string match *_gate* $name]} {
        return "gate"
    }
    return "-"
}
proc endpoint_name {path} {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name $pin]
}

set report [open $::env(MAP_REPORT) w]
set period [get_property [get_clocks clk] period]
puts $report "Setup at SS on [file tail $::env(MAP_ODB)] with [file tail $::env(MAP_SPEF)], clk period [format %.0f $period] ps"
puts $report "worst setup slack [format %.1f [worst_slack -max]] ps, total negative slack [format %.1f [total_negative_slack -max]] ps"
puts $report ""

# Every failing endpoint, by end unit and stage, and by start unit
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set by_end [dict create]
set by_pair [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set finish [get_full_name [get_property $path endpoint]]
    foreach {table key} [list by_end "[unit_of $finish] [stage_of $finish]" \
                             by_pair "[unit_of $start] [stage_of $start] -> [unit_of $finish] [stage_of $finish]"] {
        if {![dict exists [set $table] $key]} {
            dict set $table $key [list $slack 0 0.0]
        }
        lassign [dict get [set $table] $key] worst count total
        dict set $table $key [list [expr {min($worst, $slack)}] [expr {$count + 1}] [expr {$total + $slack}]]
    }
}
puts $report "failing endpoints: [llength $paths]"
puts $report ""
foreach {table title} {by_end "by end unit and stage" by_pair "by start and end"} {
    puts $report "Failing endpoints $title"
    puts $report [format "%8s %6s %9s  %s" worst ends total "unit stage"]
    set rows {}
    dict for {key value} [set $table] {
        lappend rows [list $key {*}$value]
    }
    foreach row [lsort -real -index 1 $rows] {
        lassign $row key worst count total
        puts $report [format "%8.1f %6d %9.1f  %s" $worst $count $total $key]
    }
    puts $report ""
}

# The hard paths of the plan, each its worst path
set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
set data_pins [all_registers -data_pins]
proc register_pins {patterns} {
    set pins {}
    foreach pin $::data_pins {
        set name [string map {\\ {}} [get_full_name $pin]]
        foreach pattern $patterns {
            if {[string match $pattern $name] && ![string match */SE $name] && ![string match */SI $name]} {
                lappend pins $pin
                break
            }
        }
    }
    return $pins
}
set e0_registers [register_pins {u_front.g_e0*}]
set e0_enables [get_pins -quiet {u_front.g_e0*.u_gate.u_cell/ENA u_front.u_e0_control_gate.u_cell/ENA}]
set products [register_pins {g_lane*_e5* g_lane*_e7* g_lane*_e9* g_lane*_e11* g_lane*_e16*}]
set lookups [register_pins {g_lane*_e4*}]
set groups [list \
    "into an SRAM (address, data, enables)" [list -to [get_pins -of_objects $macros -filter "direction == input"]] \
    "out of an SRAM (stack reads)" [list -from $macros] \
    "hazard compare into the held s_axis_tready" [list -to [register_pins {u_front.s_axis_tready*}]] \
    "hazard stall into the E0 clock-gate enables" [list -from [all_registers -cells] -to $e0_enables] \
    "west input into the E0 registers" [list -to $e0_registers] \
    "table lookups (into E4)" [list -to $lookups] \
    "products (into E5, E7, E9, E11, E16)" [list -to $products] \
    "west to east past the macros (into the flatten)" [list -to [register_pins {u_flatten.*}]] \
    "into the register unit (error decode, counters, CONTROL)" [list -to [register_pins {u_regs.*}]] \
    "east input m_axis_tready" [list -from [get_ports m_axis_tready]] \
    "east input into clock-gate enables" [list -from [get_ports m_axis_tready] -to $gate_enables] \
    "into clock-gate enables" [list -to $gate_enables] \
    "west output s_axis_tready" [list -to [get_ports s_axis_tready]] \
    "east output" [list -to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]]]
puts $report "Hard paths: worst slack of each group"
foreach {name selection} $groups {
    set found [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $found] == 0} {
        puts $report [format "%8s  %s" "none" $name]
        continue
    }
    set path [lindex $found 0]
    foreach candidate $found {
        if {[get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    puts $report [format "%8.1f  %-40s %s -> %s" [get_property $path slack] $name \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report ""
close $report
foreach {name selection} $groups {
    set report [open $::env(MAP_REPORT) a]
    puts $report "### $name"
    close $report
    report_checks -path_delay max {*}$selection -format full_clock_expanded -fields {fanout} -digits 1 >> $::env(MAP_REPORT)
}
puts "budget map: $::env(MAP_REPORT), [llength $paths] failing endpoints"
