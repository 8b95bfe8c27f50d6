# Grebe threshold voltages

# Synthesis, the floorplan and placement keep SLVT barred. The repairs from
# the first setup repair after placement on may take it, so only the paths
# that they find short get it.
proc allow_slvt {} {
    unset_dont_use [get_lib_cells $::env(SLVT_CELLS)]
    puts "threshold: $::env(SLVT_CELLS) allowed"
}

# Count the logic cells by threshold, the spares apart, and stop the stage
# where SLVT passes its share. Taps, fill and decaps carry no logic.
proc check_vt_share {stage} {
    set counts [dict create L 0 R 0 SL 0]
    set spares [dict create L 0 R 0 SL 0]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            continue
        }
        incr cells
        if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
            dict incr spares $vt
        } else {
            dict incr counts $vt
        }
    }
    set shares {}
    foreach vt {SL L R} {
        lappend shares [format "%sVT %.1f%% (%d, %d spares)" $vt \
            [expr {100.0 * ([dict get $counts $vt] + [dict get $spares $vt]) / max($cells, 1)}] \
            [dict get $counts $vt] [dict get $spares $vt]]
    }
    puts "threshold: $stage, $cells cells: [join $shares {, }]"
    set slvt [expr {100.0 * ([dict get $counts SL] + [dict get $spares SL]) / max($cells, 1)}]
    if {$slvt > $::env(SLVT_MAX_PCT)} {
        error "threshold: SLVT is [format %.1f $slvt]% of the cells after $stage, above $::env(SLVT_MAX_PCT)%"
    }
}
