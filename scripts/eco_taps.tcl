# Slack through the nets that a fix taps and at the inputs that it drives

foreach lib $::env(TAPS_LIBS) {
    read_liberty $lib
}
read_db $::env(TAPS_ODB)
read_spef $::env(TAPS_SPEF)
set ::clock_tree_built 1
source $::env(TAPS_SDC)
set_propagated_clock [all_clocks]

# Nets and data inputs named by the edits
set nets {}
set ends {}
set leaves {}
set stream [open $::env(TAPS_EDITS)]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] kind cell pin net
    if {$kind ne "connect"} {
        continue
    }
    if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
    }
    if {$pin in {D SI} && [lsearch -exact $ends $cell/$pin] < 0} {
        lappend ends $cell/$pin
    }
    if {$pin eq "CLK" && [lsearch -exact $leaves $net] < 0} {
        lappend leaves $net
    }
}
close $stream

# Worst slack through each net's driver and at each input, or "-" where
# the net is not in this layout or not timed
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc slack_of {paths} {
    if {$paths eq ""} {
        return "-"
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [format %.1f $worst]
}
set check $::env(TAPS_CHECK)
set out [open $::env(TAPS_TABLE) w]
foreach name $nets {
    set net [get_nets -quiet [escaped $name]]
    set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
    set slack [expr {$driver eq "" ? "-" : [slack_of [find_timing_paths -path_delay $check -through $driver -sort_by_slack -group_path_count 1]]}]
    puts $out "net\t$name\t$slack"
}
foreach name $ends {
    set pin [get_pins -quiet [escaped $name]]
    set slack [expr {$pin eq "" ? "-" : [slack_of [find_timing_paths -path_delay $check -to $pin -sort_by_slack -group_path_count 1]]}]
    puts $out "end\t$name\t$slack"
}
# The data and scan inputs of every register on a clock leaf that the fix
# taps, whose clock the new load delays; the new flop's own are listed above
set sinks {}
foreach name $leaves {
    set net [get_nets -quiet [escaped $name]]
    if {$net eq ""} {
        error "eco taps: no clock leaf $name on $::env(TAPS_ODB)"
    }
    foreach clock_pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_property [get_cells -of_objects $clock_pin] full_name]
        # The clock's early and late arrival at the register, in ps with
        # the corner's derates: hold compares the launch's early arrival
        # with the capture's late one
        foreach {kind property} {clock_early arrival_min_rise clock_late arrival_max_rise} {
            puts $out "$kind\t$instance/[get_property $clock_pin lib_pin_name]\t[format %.1f [get_property $clock_pin $property]]"
        }
        foreach input {D SI} {
            set pin [get_pins -quiet [escaped $instance]/$input]
            if {$pin ne "" && [lsearch -exact $ends $instance/$input] < 0} {
                set slack [slack_of [find_timing_paths -path_delay $check -to $pin -sort_by_slack -group_path_count 1]]
                puts $out "sink\t$instance/$input\t$slack"
                lappend sinks $instance/$input
            }
        }
    }
}
close $out
puts "eco taps: [llength $sinks] inputs of registers on [llength $leaves] tapped clock leaves"
puts "eco taps: [llength $nets] nets and [llength $ends] inputs on $::env(TAPS_ODB), $check"
