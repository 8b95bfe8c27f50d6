# Grebe placed design checks

set failures 0
proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "check: FAIL $message"
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints, failing every pattern of a query that finds nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query unchecked_$query
    proc $query {args} [format {
        set found [unchecked_%1$s {*}$args]
        if {"-quiet" in $args} {
            return $found
        }
        if {"-of_objects" in $args || "-filter" in $args} {
            set patterns [list $args]
        } else {
            set patterns [lindex $args end]
        }
        foreach pattern $patterns {
            if {![llength [unchecked_%1$s -quiet {*}[lrange $args 0 end-1] $pattern]]} {
                fail "constraint query %1$s $pattern matches nothing"
            }
        }
        return $found
    } $query]
}
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "check: constraints read from $::env(CHECK_SDC)"

# Every endpoint is timed, or bounded as an asynchronous input
with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
set bounded 0
foreach line [split $report "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning* $pin]} {
        continue
    }
    set ends [find_timing_paths -to [unchecked_get_pins $pin] -path_delay max]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
        incr bounded
        continue
    }
    fail "unconstrained endpoint $pin"
}
puts "check: endpoints timed, $bounded bounded as asynchronous inputs"

# Macros are fixed inside the core, on the grid, and apart
set core [$block getCoreArea]
set grid [expr {round(0.001 * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fail "macro $name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
}
puts "check: [expr {[llength $boxes] / 5}] macros and the placement checked"

# Every supply pin is on its net, and each net's grid is whole
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net: $message"
    }
}
puts "check: supplies checked, $open pins open"

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: passed"
