# Grebe hand-off view check

set failures {}

proc say {text} {
    puts "check_views: $text"
    flush stdout
}

proc fail {reason} {
    lappend ::failures $reason
    say "fail: $reason"
}

proc finish {} {
    if {[llength $::failures]} {
        puts "check_views: FAIL [join $::failures {; }]"
        exit 1
    }
    puts "check_views: PASS"
    exit 0
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
        finish
    }
    return $::env($name)
}

proc need {path} {
    if {![file readable $path]} {
        fail "missing $path"
        finish
    }
    return $path
}

# Count the top-level port bits of the netlist, from its module header
proc netlist_ports {path module} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -indices "(?n)^module\\s+$module\\s*\\(" $text found]} {
        fail "no module $module in $path"
        finish
    }
    set ports {}
    set header [string range $text [lindex $found 0] [string first "endmodule" $text [lindex $found 0]]]
    foreach {line direction range name} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $header] {
        if {$range eq ""} {
            dict set ports $name $direction
            continue
        }
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    if {[dict size $ports] == 0} {
        fail "no ports read from $path"
        finish
    }
    return $ports
}

# Read a figure of a JSON report
proc report_figure {text key} {
    if {![regexp "\"$key\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $text -> value] || ![string is double -strict $value]} {
        return ""
    }
    return $value
}

# Read the conditions that a Liberty file states
proc conditions {path} {
    set channel [open $path]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel 20000]
    close $channel
    set stated {}
    foreach key {process voltage temperature} {
        if {[regexp "nom_$key\\s*:\\s*(-?\[0-9.\]+)" $text -> value]} {
            dict set stated $key [expr {double($value)}]
        }
    }
    set groups {}
    foreach {all name body} [regexp -all -inline {operating_conditions\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{([^\}]*)\}} $text] {
        dict set groups $name {}
        foreach key {process voltage temperature} {
            if {[regexp "$key\\s*:\\s*(-?\[0-9.\]+)" $body -> value]} {
                dict set groups $name $key [expr {double($value)}]
            }
        }
    }
    dict set stated groups $groups
    dict set stated default ""
    regexp {default_operating_conditions\s*:\s*"?([^\s";]+)} $text -> default
    if {[info exists default]} {
        dict set stated default $default
    }
    return $stated
}

# Edge of each port as the integration notes place it
proc port_edge {name} {
    switch -glob -- $name {
        s_axis_* { return west }
        m_axis_* { return east }
        scan_* { return south }
        default { return north }
    }
}

# Run one load in a session of its own and judge its messages
proc session {label} {
    set command [list [info nameofexecutable] -no_init -exit [info script]]
    if {[info exists ::env(CHECK_THREADS)]} {
        set command [linsert $command 1 -threads $::env(CHECK_THREADS)]
    }
    set ::env(CHECK_SESSION) $label
    set status [catch {exec -ignorestderr {*}$command 2>@1} output]
    unset ::env(CHECK_SESSION)
    if {[info exists ::env(CHECK_OUT)]} {
        file mkdir $::env(CHECK_OUT)
        set log [open [file join $::env(CHECK_OUT) $label.log] w]
        puts $log $output
        close $log
    }
    set reasons 0
    foreach line [split $output \n] {
        if {[regexp {^check_views: (PASS|FAIL)} $line]} {
            continue
        } elseif {[regexp {^check_views: fail: (.*)$} $line -> reason]} {
            lappend ::failures $reason
            incr reasons
            puts $line
        } elseif {[string match "check_views: *" $line]} {
            puts $line
        } elseif {[regexp {^\[(WARNING|ERROR) } $line]} {
            fail "$label: [string trim $line]"
            incr reasons
        }
    }
    if {$status && $reasons == 0} {
        puts [join [lrange [split $output \n] end-15 end] \n]
        fail "$label session stopped"
    }
    return $output
}

set part [setting CHECK_PART]
set views [setting CHECK_VIEWS]
set view_name [setting CHECK_NAME]
set netlist [need [file join $views $view_name.v]]
set edge_layer {west M4 east M4 north M5 south M5}

# Drive the sessions
# Every load runs in a fresh session, so that a warning in its log fails
# the check and a second SDC cannot add to the first.
if {![info exists ::env(CHECK_SESSION)]} {
    switch -- $part {
        layout {
            session layout
        }
        liberty {
            session liberty_[setting CHECK_CORNER]
        }
        timing {
            set corner [setting CHECK_CORNER]
            set side [dict get {ss setup ff hold} $corner]
            set kit_corner [string toupper $corner]
            set report_file [need [setting CHECK_REPORT]]
            set channel [open $report_file]
            set report [read $channel]
            close $channel
            set tolerance [expr {[info exists ::env(CHECK_TOLERANCE_PS)] ? $::env(CHECK_TOLERANCE_PS) : 5}]
            if {![string is double -strict $tolerance]} {
                fail "tolerance $tolerance is not a number"
                finish
            }
            say "comparing with [file tail $report_file], tolerance $tolerance ps"
            foreach mode {func shift} {
                set sdc [need [file join $views ${view_name}_$mode.sdc]]
                say "timing $mode at $kit_corner for $side with [file tail $sdc]"
                set ::env(CHECK_MODE) $mode
                set output [session timing_${mode}_$corner]
                if {![regexp -line {^check_views: slack (\S+) ps} $output -> slack]} {
                    fail "no $side slack from the $mode session"
                    continue
                }

                # Compare with sign-off
                set key ${side}_slack_${mode}_${kit_corner}_ns
                set figure [report_figure $report $key]
                if {$figure eq ""} {
                    fail "no $key in [file tail $report_file]"
                    continue
                }
                set difference [expr {$slack - 1000.0 * $figure}]
                say [format "%s %s slack at %s: %.1f ps, sign-off %.1f ps, difference %+.1f ps" \
                    $mode $side $kit_corner $slack [expr {1000.0 * $figure}] $difference]
                if {abs($difference) > $tolerance} {
                    fail [format "%s %s slack %.1f ps is %+.1f ps from sign-off's" $mode $side $slack $difference]
                }
            }
        }
        default {
            fail "unknown part $part"
        }
    }
    finish
}

if {[catch {
switch -- $part {

layout {
    # Load the kit and the block as a macro
    set lefs [setting CHECK_LEFS]
    say "reading [llength $lefs] kit LEF files, then $view_name.lef"
    foreach lef $lefs {
        read_lef [need $lef]
    }
    read_lef [need [file join $views $view_name.lef]]
    set db [ord::get_db]
    set micron [[$db getTech] getDbUnitsPerMicron]
    set master NULL
    foreach library [$db getLibs] {
        set found [$library findMaster $view_name]
        if {$found ne "NULL"} {
            set master $found
        }
    }
    if {$master eq "NULL"} {
        fail "no macro $view_name in $view_name.lef"
        finish
    }

    # Report the size
    set width [$master getWidth]
    set height [$master getHeight]
    set ratio [expr {double($width) / $height}]
    say [format "macro %s %.3f x %.3f um, %.1f um2, aspect %.3f, class %s" \
        $view_name [expr {double($width) / $micron}] [expr {double($height) / $micron}] \
        [expr {double($width) * $height / $micron / $micron}] $ratio [$master getType]]
    if {[$master getType] ne "BLOCK"} {
        fail "macro class [$master getType], not BLOCK"
    }
    if {abs($ratio - 1.6) > 0.016} {
        fail [format "aspect %.3f, not 1.6" $ratio]
    }

    # Sort the signal pins by edge
    set ports [netlist_ports $netlist $view_name]
    set counts {west 0 east 0 north 0 south 0}
    set pin_layers {}
    set supplies {}
    set signals {}
    foreach term [$master getMTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} {
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    dict lappend supplies $name [[$box getTechLayer] getName]
                }
            }
            continue
        }
        lappend signals $name
        set shapes 0
        set edges {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                incr shapes
                set layer [[$box getTechLayer] getName]
                dict lappend pin_layers $layer $name
                set gaps [list west [$box xMin] east [expr {$width - [$box xMax]}] \
                    south [$box yMin] north [expr {$height - [$box yMax]}]]
                lassign [lsort -integer -stride 2 -index 1 $gaps] edge nearest
                if {$nearest > 0} {
                    fail "pin $name is [expr {double($nearest) / $micron}] um inside the $edge edge"
                }
                lappend edges $edge
                if {$layer ne [dict get $edge_layer $edge]} {
                    fail "pin $name on $layer at the $edge edge, not [dict get $edge_layer $edge]"
                }
            }
        }
        if {$shapes == 0} {
            fail "pin $name has no shape"
            continue
        }
        set edge [lindex $edges 0]
        dict incr counts $edge
        if {$edge ne [port_edge $name]} {
            fail "pin $name on the $edge edge, not [port_edge $name]"
        }
        if {![dict exists $ports $name]} {
            fail "pin $name is not a port of the netlist"
        }
    }
    foreach name [dict keys $ports] {
        if {$name ni $signals} {
            fail "port $name of the netlist has no pin"
        }
    }
    say "signal pins [llength $signals] (west [dict get $counts west], east [dict get $counts east],\
        north [dict get $counts north], south [dict get $counts south]), netlist ports [dict size $ports]"
    if {[llength $signals] != [dict size $ports]} {
        fail "[llength $signals] signal pins against [dict size $ports] netlist ports"
    }
    dict for {layer names} $pin_layers {
        say "signal pins on $layer: [llength [lsort -unique $names]]"
    }

    # Check the supply pins
    foreach supply {VDD VSS} {
        if {![dict exists $supplies $supply]} {
            fail "no supply pin $supply"
            continue
        }
        set layers [lsort -unique [dict get $supplies $supply]]
        say "supply pin $supply: [llength [dict get $supplies $supply]] shapes on $layers"
        if {$layers ne "M9"} {
            fail "supply pin $supply on $layers, not M9 alone"
        }
    }

    # Check the obstructions
    set covered [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    say "obstructions: [llength [$master getObstructions]] shapes on $covered"
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        if {$layer ni $covered} {
            fail "no obstruction on $layer"
        }
    }
    set foreign {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] ni {ROUTING CUT}} {
            dict set foreign [$layer getName] [$layer getType]
        }
    }
    dict for {layer type} $foreign {
        fail "obstruction on $layer, a layer of type $type, not a routing or cut layer"
    }
}

liberty {
    set corner [setting CHECK_CORNER]
    set view [need [file join $views ${view_name}_$corner.lib]]
    set ports [netlist_ports $netlist $view_name]

    # Load the view alone
    say "reading [file tail $view] alone"
    read_liberty $view
    set cells [get_lib_cells */$view_name]
    if {[llength $cells] != 1} {
        fail "[llength $cells] cells named $view_name in [file tail $view]"
        finish
    }
    set cell [lindex $cells 0]
    say "[file tail $view]: cell [get_full_name $cell]"

    # Compare the ports with the netlist
    set names {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [[$members next] bus_name]
            }
            $members finish
        } else {
            lappend names [$port bus_name]
        }
    }
    $iterator finish
    say "ports [llength $names], netlist ports [dict size $ports]"
    foreach name $names {
        if {![dict exists $ports $name]} {
            fail "[file tail $view] port $name is not in the netlist"
        }
    }
    foreach name [dict keys $ports] {
        if {$name ni $names} {
            fail "netlist port $name is missing from [file tail $view]"
        }
    }

    # Count the arcs and find the clock pins
    set arc_sets [$cell timing_arc_sets]
    set arcs 0
    set roles {}
    set clocks {}
    foreach arc_set $arc_sets {
        incr arcs [llength [$arc_set timing_arcs]]
        dict incr roles [$arc_set role]
        if {[$arc_set role] in {setup hold}} {
            dict set clocks [[$arc_set from] bus_name] 1
        }
    }
    say "timing arcs $arcs in [llength $arc_sets] groups ([join [lmap {role count} $roles {format "%s %d" $role $count}] {, }])"
    set clocks [lsort [dict keys $clocks]]
    say "clock pins: $clocks"
    if {$clocks ne {clk ring_clk}} {
        fail "clock pins $clocks, not clk and ring_clk"
    }
    if {$arcs == 0} {
        fail "no timing arcs"
    }

    # Compare the stated conditions with the kit's for this corner
    set stated [conditions $view]
    set kit [conditions [need [lindex [setting CHECK_LIBS] 0]]]
    set named [dict keys [dict get $stated groups]]
    say "stated: process [dict get $stated process], [dict get $stated voltage] V,\
        [dict get $stated temperature] C, operating_conditions groups: [expr {[llength $named] ? $named : "none"}],\
        default: [expr {[dict get $stated default] ne "" ? [dict get $stated default] : "none"}]"
    say "kit at $corner: process [dict get $kit process], [dict get $kit voltage] V, [dict get $kit temperature] C,\
        default [dict get $kit default]"
    foreach key {process voltage temperature} {
        if {![dict exists $stated $key]} {
            fail "[file tail $view] states no $key"
        } elseif {[dict get $stated $key] != [dict get $kit $key]} {
            fail "[file tail $view] $key [dict get $stated $key], the kit's $corner is [dict get $kit $key]"
        }
    }

    # Find the kit's operating conditions of this corner in the view
    # A top-level tool picks its conditions by the kit's name, so the view
    # must hold a group of that name with the kit's values and name it as
    # its default.
    set condition [dict get $kit default]
    if {$condition eq "" || ![dict exists $kit groups $condition]} {
        fail "the kit's $corner library states no default operating_conditions group"
        finish
    }
    set library [$cell liberty_library]
    set group [$library find_operating_conditions $condition]
    if {$group eq "NULL"} {
        fail "[file tail $view] has no operating_conditions group $condition"
    } else {
        say "read operating_conditions $condition: process [$group process],\
            [format %.3f [$group voltage]] V, [$group temperature] C"
        foreach key {process voltage temperature} {
            set expected [dict get $kit groups $condition $key]
            if {abs([$group $key] - $expected) > 1e-4} {
                fail "[file tail $view] $condition $key [format %g [$group $key]], the kit's is [format %g $expected]"
            }
        }
    }
    if {[dict get $stated default] eq ""} {
        fail "[file tail $view] names no default_operating_conditions"
    } elseif {[dict get $stated default] ne $condition} {
        fail "[file tail $view] default_operating_conditions [dict get $stated default], not $condition"
    } elseif {[$library default_operating_conditions] eq "NULL"} {
        fail "[file tail $view] default operating conditions $condition not read"
    }
}

timing {
    set corner [setting CHECK_CORNER]
    set side [dict get {ss setup ff hold} $corner]
    set kit_corner [string toupper $corner]

    # Load the block with this corner's libraries
    set mode $::env(CHECK_MODE)
    foreach lef [setting CHECK_LEFS] {
        read_lef [need $lef]
    }
    foreach library [setting CHECK_LIBS] {
        read_liberty [need $library]
    }
    read_verilog $netlist
    link_design $view_name
    set spef [need [file join $views $view_name.spef]]
    read_spef $spef

    # Read the mode's constraints with the clocks propagated
    # The flow's free scan enable must not reach the constraints, because
    # the top level holds scan_en in every mode as sign-off does.
    unset -nocomplain ::env(SCAN_EN_FREE)
    set ::clock_tree_built 1
    read_sdc [need [file join $views ${view_name}_$mode.sdc]]

    # Read the parasitics again after the SDC
    # The SDC asks for clock arrivals, and a load set after that is timed
    # wrongly until the parasitics are read again.
    read_spef $spef

    # Time as sign-off does
    # Sign-off adds on-chip variation with recovery, removal and clock
    # gating checks to the SDC, which holds the derates itself.
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    set delay [dict get {setup max hold min} $side]
    report_checks -path_delay $delay -digits 1
    set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    say "worst $side path [get_full_name [get_property $worst startpoint]]\
        to [get_full_name [get_property $worst endpoint]]"
    say "slack [format %.2f [worst_slack -$delay]] ps, $mode $side at $kit_corner"
}

}
} message]} {
    fail "$part stopped: $message"
}

finish
