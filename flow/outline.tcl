# Grebe outline from the scan netlist

set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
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
# row, and two more where a row meets a macro row. Rows come in groups of
# eight, so that the core height is a whole number of M4 tracks and the
# macros' pins stay on track.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap $dbu]
set tap_distance 25.0
set utilisation $::env(CORE_TARGET_UTILISATION)
set aspect $::env(CORE_TARGET_ASPECT)
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilisation}]
    set rows [expr {max(8, 8 * round(sqrt($core_area / $aspect) / $row_height / 8))}]
    set height [expr {$rows * $row_height}]
    set columns [expr {int(round($core_area / $height / $site_width))}]
    set width [expr {$columns * $site_width}]
    set taps [expr {int($rows * (ceil($width / $tap_distance) + 4))}]
}
set margin $::env(CORE_MARGIN_UM)
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_x1 $core_y1]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]

puts [format "outline: cells %.1f um2 with %d flops as scan flops, macros %.1f um2, about %d taps" \
    $cell_area $flops $macro_area $taps]
puts [format "outline: core %.3f x %.3f um (%d rows) at %.0f%%, die %s" \
    $width $height $rows [expr {100 * $utilisation}] $::env(DIE_AREA)]
