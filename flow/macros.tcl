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

proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# Find the stack macros and their lane and level
set levels $::env(STACK_LEVELS)
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] ne $::env(SRAM_MASTER)
        || ![regexp {g_lane\\?\[([0-9]+)\\?\][./]g_level\\?\[([0-9]+)\\?\]} [$inst getName] -> lane level]} {
        error "macros: [$inst getName] ([$master getName]) is not a stack SRAM"
    }
    dict set macros $lane $level $inst
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
}
set wanted {}
for {set level 0} {$level < $levels} {incr level} {
    lappend wanted $level
}
if {[lsort [dict keys $macros]] ne {0 1}} {
    error "macros: expected lanes 0 and 1, found lanes [dict keys $macros]"
}
dict for {lane lane_macros} $macros {
    if {[lsort -integer [dict keys $lane_macros]] ne $wanted} {
        error "macros: expected levels $wanted in lane $lane, found [lsort -integer [dict keys $lane_macros]]"
    }
}

# Each row runs west from level 0 in back-to-back pairs. An even level
# faces its pins east and an odd level west, so that level 0 faces the
# flatten, each pair faces a shared pin channel, and the deepest level faces
# the read issue.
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
set row_width [expr {$levels * $macro_width}]
for {set level 1} {$level < $levels} {incr level} {
    set row_width [expr {$row_width + ($level % 2 ? $pair_gap : $channel)}]
}

# Centre the row, unless the settings hold level 0's pin edge at a
# distance from the core's east edge
if {[info exists ::env(SRAM_LEVEL0_FROM_EAST_UM)] && $::env(SRAM_LEVEL0_FROM_EAST_UM) ne ""} {
    set east [snap_up [expr {$core_x1 - $::env(SRAM_LEVEL0_FROM_EAST_UM)}] $track_origin $track_step]
} else {
    set east [snap_up [expr {($core_x0 + $core_x1 + $row_width) / 2}] $track_origin $track_step]
}

# Step west from level 0
set columns {}
set channels {}
for {set level 0} {$level < $levels} {incr level} {
    if {$level % 2} {
        set x [snap_down [expr {$east - $pair_gap - $macro_width}] $track_origin $track_step]
        dict set columns $level [list $x R0]
    } else {
        if {$level > 0} {
            set channel_east $east
            set east [snap_down [expr {$east - $channel}] $track_origin $track_step]
            lappend channels [list $east $channel_east]
        }
        set x [expr {$east - $macro_width}]
        dict set columns $level [list $x MY]
    }
    set east $x
}
if {$east < $core_x0 + $::env(MACRO_ROWS_HALO_X)} {
    error [format "macros: a row of %d levels reaches %.3f um, west of the core" $levels $east]
}

# Lane 0 stands against the north edge and lane 1 against the south edge
set rows [dict create 0 [expr {$core_y1 - $macro_height}] 1 $core_y0]

# Place and fix the macros
dict for {lane lane_macros} $macros {
    set y [dict get $rows $lane]
    dict for {level inst} $lane_macros {
        lassign [dict get $columns $level] x orientation
        place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts [format "macros: lane %d level %d at %.3f %.3f %s, %s" $lane $level $x $y $orientation [$inst getName]]
    }
}

# Keep the placer out of the pin channels and their mouths, which leaves
# the room there to repair and hold buffers
set mouth 4.0
set north_y0 [expr {$core_y1 - $macro_height}]
set south_y1 [expr {$core_y0 + $macro_height}]
foreach gap $channels {
    lassign $gap channel_x0 channel_x1
    foreach {y_low y_high} [list [expr {$north_y0 - $mouth}] $core_y1 $core_y0 [expr {$south_y1 + $mouth}]] {
        set blockage [odb::dbBlockage_create $block \
            [expr {round($channel_x0 * $dbu)}] [expr {round($y_low * $dbu)}] \
            [expr {round($channel_x1 * $dbu)}] [expr {round($y_high * $dbu)}]]
        $blockage setSoft
    }
    puts [format "macros: channel %.3f to %.3f um with soft blockages %.1f um past its mouths" \
        $channel_x0 $channel_x1 $mouth]
}
