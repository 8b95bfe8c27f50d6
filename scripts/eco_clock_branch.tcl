# Clock arrival at each new clock pin of a fix and at its anchor sink

foreach lib $::env(BRANCH_LIBS) {
    read_liberty $lib
}
read_db $::env(BRANCH_ODB)
read_spef $::env(BRANCH_SPEF)
set ::clock_tree_built 1
source $::env(BRANCH_SDC)
set_propagated_clock [all_clocks]

# Read each clock tap of the plan: its net, anchor pin and new pins
package require json
set stream [open $::env(BRANCH_PLAN)]
set plan [json::json2dict [read $stream]]
close $stream
set taps [dict get $plan tapped]
set clock_taps [dict get $plan clock_routed]
if {![llength $clock_taps]} {
    error "clock branch: the plan routes no clock tap"
}

# Give the rising arrival of each pin and the branch's delay beyond the anchor
proc arrival {instance pin} {
    set found [get_pins -quiet "[string map {[ \\[ ] \\]} [string map {\\ {}} $instance]]/$pin"]
    if {$found eq ""} {
        error "clock branch: no pin $instance/$pin"
    }
    set value [get_property $found arrival_$::env(BRANCH_CHECK)_rise]
    if {![string is double -strict $value]} {
        error "clock branch: $instance/$pin has no clock arrival"
    }
    return $value
}
set out [open $::env(BRANCH_TABLE) w]
foreach net [dict keys $taps] {
    set tap [dict get $taps $net]
    if {[lsearch -exact $clock_taps [dict get $tap tap]] < 0} {
        continue
    }
    lassign [dict get $tap anchor] anchor_instance anchor_pin
    set anchor [arrival $anchor_instance $anchor_pin]
    foreach pin [dict get $tap pins] {
        lassign $pin instance name
        set value [arrival $instance $name]
        set line [format "%s %s/%s %.1f ps, anchor %s/%s %.1f ps, branch %+.1f ps" $net $instance $name $value \
            $anchor_instance $anchor_pin $anchor [expr {$value - $anchor}]]
        puts $out $line
        puts "clock branch: $line"
    }
}
close $out
