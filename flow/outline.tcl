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

# Pin the outline of the 1.1 GHz grade, so that the faster grade drops into
# the same place. Sized from the netlist at 54%, it would round past the
# locked die area with a few um2 more of cells.
set margin $::env(CORE_MARGIN_UM)
set width $::env(CORE_WIDTH_UM)
set height $::env(CORE_HEIGHT_UM)
set rows [expr {int(round($height / $row_height))}]
set taps [expr {int($rows * (ceil($width / $tap_distance) + 4))}]
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_x1 $core_y1]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]
set utilisation [expr {($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]

puts [format "outline: cells %.1f um2 with %d flops as scan flops, macros %.1f um2, about %d taps" \
    $cell_area $flops $macro_area $taps]
puts [format "outline: core %.3f x %.3f um (%d rows), die %s, starting utilisation %.1f%% against %.0f%%" \
    $width $height $rows $::env(DIE_AREA) [expr {100 * $utilisation}] [expr {100 * $::env(CORE_TARGET_UTILISATION)}]]
