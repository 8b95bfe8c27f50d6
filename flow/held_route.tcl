# Grebe held-wire route

# Fix the thread count, so that a rerun gives the same wires
set_thread_count $::env(HELD_THREADS)

# Read the kit and the scratch layout, whose held nets are special wiring
foreach lef $::env(HELD_LEFS) {
    read_lef $lef
}
read_def $::env(HELD_SCRATCH)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# List the nets to route and the clock taps among them
set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend routed $net
    }
}
set clock_taps {}
set clock_file [open $::env(HELD_CLOCK_NETS)]
foreach name [split [string trim [read $clock_file]] \n] {
    if {$name eq ""} {
        continue
    }
    if {[$block findNet $name] eq "NULL"} {
        error "held route: no clock tap $name in the scratch layout"
    }
    lappend clock_taps $name
}
close $clock_file
puts "held route: [llength $routed] nets to route, [llength $clock_taps] of them clock taps"

# Keep every new wire on the lower layers. The flow routes clocks from M4
# up, but a clock tap here runs from a sink's pin on M2 to M4.
set_routing_layers -signal $::env(HELD_SIGNAL_LAYERS)
if {[llength $clock_taps] > 0} {
    set_net_routing -layers $::env(HELD_CLOCK_LAYERS) $clock_taps
}
lassign [split $::env(HELD_SIGNAL_LAYERS) -] bottom_layer top_layer

# Route. No libraries are read, so the router works without timing, and it
# cures antennas with metal bridges alone, since a metal-only fix adds no diode.
set start [clock milliseconds]
global_route -verbose
puts [format "held route: global route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
set start [clock milliseconds]
detailed_route -output_drc $::env(HELD_DRC_REPORT) -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -bridge_antennas -no_timing -verbose 1
puts [format "held route: detailed route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Stop on any violation left. The held net's own via on its anchor pin
# shorts to the tap net here, and its pad there is below minimum area,
# because the pin has gone over to the tap net. Both nets are one after the
# splice, so these two kinds of marker, between a net and its own tap on a
# pin of the tap, are let through. The patched layout is checked again whole.
set violations [drt::detailed_route_num_drvs]
set report [open $::env(HELD_DRC_REPORT)]
set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} [read $report]]
close $report
set dbu [$block getDbUnitsPerMicron]
set own 0
foreach {- kind sources x0 y0 x1 y1 layer} $markers {
    set names {}
    foreach source $sources {
        if {![regsub {^net:} $source {} name]} {
            set names {}
            break
        }
        lappend names [string map {\\ {}} $name]
    }
    set held [lsort -unique [lmap name $names {regsub {__tap$} $name {}}]]
    set tap [$block findNet "[lindex $held 0]__tap"]
    if {[llength $held] != 1 || [llength $names] == 0 || $tap eq "NULL" || $kind ni {Short {Min Area} {Metal Spacing}}} {
        continue
    }
    set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    foreach iterm [$tap getITerms] {
        set pin [$iterm getBBox]
        if {[lindex $box 0] <= [$pin xMax] && [lindex $box 2] >= [$pin xMin]
                && [lindex $box 1] <= [$pin yMax] && [lindex $box 3] >= [$pin yMin]} {
            puts "held route: let through $kind on $layer at ($x0 $y0) between $names, on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            incr own
            break
        }
    }
}
if {[llength $markers] / 8 != $violations} {
    error "held route: the report lists [expr {[llength $markers] / 8}] violations, the router counts $violations"
}
puts "held route: $violations routing violations, $own of them between a net and its own tap"
if {$violations > $own} {
    error "held route: [expr {$violations - $own}] routing violations left, see $::env(HELD_DRC_REPORT)"
}

# Stop on an unrouted net, an antenna fault or an added cell
set unrouted {}
foreach net $routed {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "held route: unrouted nets: $unrouted"
}
set antenna_faults 0
foreach net $routed {
    incr antenna_faults [check_antennas -net [$net getName]]
}
puts "held route: $antenna_faults antenna violations on the routed nets"
if {$antenna_faults > 0} {
    error "held route: $antenna_faults antenna violations on the routed nets"
}
if {[llength [$block getInsts]] != $cells_before} {
    error "held route: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

write_def $::env(HELD_ROUTED)
