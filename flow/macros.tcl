# Grebe SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc snap_up {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

# Find the stack macros and their lane and level
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![regexp {g_lane\\?\[([0-9]+)\\?\][./]g_level\\?\[([0-9]+)\\?\]} [$inst getName] -> lane level]} {
        error "macros: [$inst getName] is not a stack SRAM"
    }
    dict set macros $lane $level $inst
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
}
if {[dict size $macros] != 2 || [llength [dict values [dict get $macros 0]]] != 4} {
    error "macros: expected two lanes of four levels, found $macros"
}

# Centre each row in the width. West to east: level 3 with its pins west,
# level 2 back to back with it, the shared pin channel, level 1, and level 0
# with its pins east, nearest the flatten stage.
# The macros' obstructions reach their edges, so a back-to-back pair
# stands at least M4's wide-metal spacing apart.
# Each macro's pin edge lies on an M5 track. With a track a few nanometres
# inside that edge, the router's wires to the pins ran into the ends of the
# macro's M4 supply rails and the route did not close.
set pair_gap 0.072
set channel $::env(SRAM_CHANNEL_UM)
set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$tracks getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {double($track_origin) / $dbu}]
set track_step [expr {double($track_step) / $dbu}]
set row_width [expr {4 * $macro_width + $channel + 2 * $pair_gap}]
set x3 [snap_up [expr {($core_x0 + $core_x1 - $row_width) / 2}] $track_origin $track_step]
set x2 [expr {[snap_up [expr {$x3 + 2 * $macro_width + $pair_gap}] $track_origin $track_step] - $macro_width}]
set x1 [snap_up [expr {$x2 + $macro_width + $channel}] $track_origin $track_step]
set x0 [expr {[snap_up [expr {$x1 + 2 * $macro_width + $pair_gap}] $track_origin $track_step] - $macro_width}]
set columns [dict create 3 [list $x3 R0] 2 [list $x2 MY] 1 [list $x1 R0] 0 [list $x0 MY]]

# Lane 0 stands against the north edge and lane 1 against the south edge
set rows [dict create 0 [expr {$core_y1 - $macro_height}] 1 $core_y0]

# Place and fix the macros
dict for {lane levels} $macros {
    set y [dict get $rows $lane]
    dict for {level inst} $levels {
        lassign [dict get $columns $level] x orientation
        place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts [format "macros: lane %d level %d at %.3f %.3f %s, %s" $lane $level $x $y $orientation [$inst getName]]
    }
}

# Keep the placer out of the pin channels and their mouths, which leaves
# the room there to repair and hold buffers
set mouth 4.0
set channel_x0 [expr {$x2 + $macro_width}]
set channel_x1 $x1
set north_y0 [expr {$core_y1 - $macro_height}]
set south_y1 [expr {$core_y0 + $macro_height}]
foreach {y_low y_high} [list [expr {$north_y0 - $mouth}] $core_y1 $core_y0 [expr {$south_y1 + $mouth}]] {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($channel_x0 * $dbu)}] [expr {round($y_low * $dbu)}] \
        [expr {round($channel_x1 * $dbu)}] [expr {round($y_high * $dbu)}]]
    $blockage setSoft
}
puts [format "macros: channels %.3f to %.3f um with soft blockages %.1f um past their mouths" \
    $channel_x0 $channel_x1 $mouth]
