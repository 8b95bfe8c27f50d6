# Slack of a patch on spare cells before routing

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ESTIMATE_ODB)
source $::env(LAYER_RC)
set ::clock_tree_built 1
read_sdc $::env(ESTIMATE_SDC)
source [file join [file dirname [info script]] .. flow clock_arrival.tcl]
port_reference_pins
read_sdc $::env(ESTIMATE_SDC)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set ::cell_by_name([string map {\\ {}} [$inst getName]]) $inst
}
foreach net [$block getNets] {
    set ::net_by_name([string map {\\ {}} [$net getName]]) $net
}
puts "eco estimate: [file tail $::env(ESTIMATE_SDC)] on $::env(ESTIMATE_ODB)"

# Read the edits, and the base nets and registers that they touch
set edits {}
set taps {}
set ends {}
set stream [open $::env(ESTIMATE_EDITS)]
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    lappend edits $fields
    if {[lindex $fields 0] eq "connect"} {
        lassign $fields - cell pin net
        if {[info exists ::net_by_name($net)] && [lsearch -exact $taps $net] < 0} {
            lappend taps $net
        }
        if {$pin in {D SI}} {
            lappend ends $cell/$pin
        }
    }
}
close $stream

# Worst slack through a net's driver, and at an endpoint, at each corner
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc net_slack {name kind corner} {
    set net [get_nets -quiet [escaped $name]]
    if {$net eq ""} {
        return "-"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        return "-"
    }
    set path [find_timing_paths -path_delay $kind -through $driver -corner $corner -sort_by_slack -group_path_count 1]
    if {$path eq ""} {
        return "-"
    }
    return [format %.1f [get_property [lindex $path 0] slack]]
}
proc end_slack {pin kind corner} {
    set path [find_timing_paths -path_delay $kind -to [get_pins [escaped $pin]] -corner $corner -sort_by_slack -group_path_count 1]
    if {$path eq ""} {
        return "-"
    }
    return [format %.1f [get_property [lindex $path 0] slack]]
}
proc figures {label} {
    global taps ends
    estimate_parasitics -placement
    set rows {}
    foreach net $taps {
        lappend rows [list $label net $net [net_slack $net max slow] [net_slack $net min fast]]
    }
    foreach pin $ends {
        lappend rows [list $label end $pin [end_slack $pin max slow] [end_slack $pin min fast]]
    }
    return $rows
}

# Estimate the base, apply the edits, and estimate again
set before [figures base]
foreach edit $edits {
    lassign $edit kind a b c
    if {$kind eq "anchor"} {
        continue
    }
    if {$kind eq "net"} {
        set ::net_by_name($a) [odb::dbNet_create $block $a]
        continue
    }
    set inst $::cell_by_name($a)
    set iterm [$inst findITerm $b]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $::net_by_name($c)
    $inst setDoNotTouch $held
}
set after [figures patched]

# Table: setup at SS and hold at FF before and after
set out [open $::env(ESTIMATE_TABLE) w]
puts $out [join {kind name "setup before" "setup after" "hold before" "hold after"} \t]
foreach row_before $before row_after $after {
    lassign $row_before - kind name setup_before hold_before
    lassign $row_after - - - setup_after hold_after
    puts $out [join [list $kind $name $setup_before $setup_after $hold_before $hold_after] \t]
}
close $out
puts "eco estimate: wrote $::env(ESTIMATE_TABLE)"
