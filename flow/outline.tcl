# Grebe outline

set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Keep the barred cells out of the floorplan's resizing
set_dont_use $::env(DONT_USE_CELLS)

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Add up cells and macros, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $dbu]}]
        continue
    }
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

# Estimate the taps: one every tap distance along each row, two end caps a
# row, and two more where a row meets a macro row
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap $dbu]
set tap_distance 25.0
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_group [expr {8 * $row_height}]
set target $::env(CORE_TARGET_UTILISATION)
set aspect $::env(CORE_TARGET_ASPECT)

proc tap_count {width height row_height tap_distance} {
    set rows [expr {int(round($height / $row_height))}]
    expr {int($rows * (ceil($width / $tap_distance) + 4))}
}

# Pin the outline where the settings give it, so that a faster grade drops
# into the same place. The four-level block keeps the 1.1 GHz grade's
# outline, which sized from its netlist at 54% would round past the locked
# die area with a few um2 more of cells.
set margin $::env(CORE_MARGIN_UM)
if {[info exists ::env(CORE_WIDTH_UM)] && $::env(CORE_WIDTH_UM) ne ""} {
    set width $::env(CORE_WIDTH_UM)
    set height $::env(CORE_HEIGHT_UM)
    set taps [tap_count $width $height $row_height $tap_distance]
    set sizing pinned
} else {
    # Size the core from the netlist at the target utilisation and aspect.
    # The height is a whole number of groups of eight rows, so that the
    # macros' pins stay on the M4 tracks, and the width a whole number of
    # sites at the same area. The taps follow the outline, so the sizing is
    # repeated until their count settles.
    set taps 0
    for {set pass 0} {$pass < 10} {incr pass} {
        set area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target}]
        set height [expr {max(1, round(sqrt($area / $aspect) / $row_group)) * $row_group}]
        set width [expr {round($area / $height / $site_width) * $site_width}]
        set estimate [tap_count $width $height $row_height $tap_distance]
        if {$estimate == $taps} {
            break
        }
        set taps $estimate
    }
    set sizing sized
}
set rows [expr {int(round($height / $row_height))}]
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_x1 $core_y1]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]
set utilisation [expr {($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]

puts [format "outline: cells %.1f um2 with %d flops as scan flops, macros %.1f um2, about %d taps" \
    $cell_area $flops $macro_area $taps]
puts [format "outline: core %.3f x %.3f um (%d rows, %s), die %s, starting utilisation %.1f%% against %.0f%%" \
    $width $height $rows $sizing $::env(DIE_AREA) [expr {100 * $utilisation}] [expr {100 * $target}]]
