# Core utilisation

set check_name utilisation
source [file join [file dirname [info script]] layout_design.tcl]
set target_pct $::env(CHECK_TARGET_PCT)
set tolerance_pct $::env(CHECK_TOLERANCE_PCT)
set spare_prefix $::env(CHECK_SPARE_PREFIX)
if {$spare_prefix eq ""} {
    puts "utilisation: FAIL the spare prefix is empty"
    exit 1
}

# Add up cells, taps and macros. Fill and decap cells do not count. Spare
# cells count as cells and are added up apart as well.
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        set kind macros
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
        set kind cells
    } else {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    if {$kind eq "cells" && [string first $spare_prefix [$inst getName]] == 0} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $microns / $microns}]
dict for {kind area} $areas {
    puts [format "utilisation: %-6s %10.1f um2" $kind $area]
}
puts [format "utilisation: spare  %10.1f um2 of the cells (%d instances named %s*)" \
    $spare_area $spares $spare_prefix]
puts [format "utilisation: core   %10.1f um2 (%.2f x %.2f um)" $core_area \
    [expr {double([$core dx]) / $microns}] [expr {double([$core dy]) / $microns}]]

# The core must not be larger than the starting target sizes it. Repair and
# the clock tree add cells later, so growth above the target is reported only.
if {$core_area <= 0} {
    puts "utilisation: FAIL $::env(CHECK_DEF) has no core area"
    exit 1
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set share [expr {100.0 * $used / $core_area}]
set without [expr {100.0 * ($used - $spare_area) / $core_area}]
set figure [format "%.1f%% of the core with spare cells, %.1f%% without (starting target %g%%, %+.1f points) in %s" \
    $share $without $target_pct [expr {$share - $target_pct}] $::env(CHECK_DEF)]
if {$share < $target_pct - $tolerance_pct} {
    puts "utilisation: FAIL $figure"
    exit 1
}
puts "utilisation: PASS $figure"
