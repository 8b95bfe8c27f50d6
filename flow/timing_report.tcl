# Grebe placed timing by unit and stage

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Name the unit and pipeline stage of a register: E for the lane's edges,
# S for the nonseparable unit's own stages
proc unit_of {name} {
    set parts {}
    foreach part [split [string map {\\ {}} $name] .] {
        lappend parts $part
        if {[string match u_* $part]} {
            break
        }
    }
    join $parts .
}
proc stage_of {name} {
    if {[regexp {_([es])([0-9]+)(\[|_|\$|$)} $name -> kind stage]} {
        return "[string toupper $kind]$stage"
    }
    return "-"
}

set report [open $::env(REPORT_FILE) w]
puts $report "worst setup slack [format %.1f [worst_slack -max]] ps, total negative slack [format %.1f [total_negative_slack -max]] ps"
puts $report "worst hold slack [format %.1f [worst_slack -min]] ps at ideal clocks"
puts $report ""

# List the worst endpoints with their units and stages
set ends [find_timing_paths -path_delay max -group_path_count $::env(REPORT_COUNT) -endpoint_path_count 1 -sort_by_slack]
set units [dict create]
puts $report [format "%8s  %-6s %-6s  %-28s %-28s  %s" slack from to "start unit" "end unit" endpoint]
foreach end $ends {
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set start_unit [unit_of $start]
    set end_unit [unit_of $finish]
    puts $report [format "%8.1f  %-6s %-6s  %-28s %-28s  %s" $slack [stage_of $start] [stage_of $finish] \
        $start_unit $end_unit $finish]
    set key "$start_unit -> $end_unit"
    if {![dict exists $units $key]} {
        dict set units $key [list $slack 0]
    }
    dict set units $key [list [lindex [dict get $units $key] 0] [expr {[lindex [dict get $units $key] 1] + 1}]]
}

# Sum up by unit
puts $report ""
puts $report [format "%8s  %6s  %s" worst ends "start unit -> end unit"]
dict for {key value} $units {
    puts $report [format "%8.1f  %6d  %s" {*}$value $key]
}
close $report

# Add the worst paths in full
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 1 >> $::env(REPORT_FILE)
puts "timing report: $::env(REPORT_FILE), [llength $ends] endpoints listed"
