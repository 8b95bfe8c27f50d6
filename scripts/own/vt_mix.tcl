# Threshold voltage mix

set check_name vt_mix
source [file join [file dirname [info script]] layout_design.tcl]
set maximum_pct $::env(CHECK_MAXIMUM_PCT)
set limited_vt $::env(CHECK_LIMITED_VT)
set vt_pattern $::env(CHECK_VT_PATTERN)
set spare_prefix $::env(CHECK_SPARE_PREFIX)
if {$spare_prefix eq ""} {
    puts "vt_mix: FAIL the spare prefix is empty"
    exit 1
}

# Count the logic cells by threshold voltage. Taps, fill and decaps carry no
# logic and are left out, as are macros. Spare cells count like the rest.
set counts [dict create]
set spare_counts [dict create]
set cells 0
set spares 0
set limited_spares 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    incr cells
    set spare [expr {[string first $spare_prefix [$inst getName]] == 0}]
    incr spares $spare
    if {[regexp $vt_pattern [$master getName] -> vt]} {
        dict incr counts $vt
        if {$spare} {
            dict incr spare_counts $vt
        }
        if {$vt eq $limited_vt} {
            incr limited_spares $spare
        }
    } else {
        lappend unknown [$master getName]
    }
}
# Give each share with the spares and without them
set functional [expr {$cells - $spares}]
if {![dict exists $counts $limited_vt]} {
    dict set counts $limited_vt 0
}
dict for {vt count} $counts {
    set spare_count [expr {[dict exists $spare_counts $vt] ? [dict get $spare_counts $vt] : 0}]
    puts [format "vt_mix: %-4s %6d cells %5.1f%%, %6d without the spares %5.1f%%, %4d spares" $vt $count \
        [expr {100.0 * $count / max($cells, 1)}] [expr {$count - $spare_count}] \
        [expr {100.0 * ($count - $spare_count) / max($functional, 1)}] $spare_count]
}
puts "vt_mix: $spares spare cells (instances named $spare_prefix*) are counted with the rest,\
    $limited_spares of them $limited_vt"

# Judge the limited threshold's share
if {[llength $unknown]} {
    puts "vt_mix: FAIL [llength $unknown] cells have no threshold in their name, such as [lindex $unknown 0]"
    exit 1
}
if {$cells == 0} {
    puts "vt_mix: FAIL no logic cells found in $::env(CHECK_DEF)"
    exit 1
}
set limited [expr {[dict exists $counts $limited_vt] ? [dict get $counts $limited_vt] : 0}]
set share [expr {100.0 * $limited / $cells}]
set figure [format "%d of %d cells (%.1f%%, at most %g%%) are %s, %d spare cells included, in %s" \
    $limited $cells $share $maximum_pct $limited_vt $spares $::env(CHECK_DEF)]
if {$share > $maximum_pct} {
    puts "vt_mix: FAIL $figure"
    exit 1
}
puts "vt_mix: PASS $figure"
