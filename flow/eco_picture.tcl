# Picture of a fix's cluster on the ECO layout: the wiring of every net that
# the fix changed, and no other, around the spare cells that it took into use

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set unit [$block getDefUnits]

# The window: the spares in use, with a margin on every side
set margin [expr {round($::env(PICTURE_MARGIN_UM) * $unit)}]
set box {}
foreach name $::env(PICTURE_SPARES) {
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
        error "eco picture: no instance $name in $::env(PICTURE_DEF)"
    }
    set b [$instance getBBox]
    set corners [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    if {$box eq ""} {
        set box $corners
    } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
            [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
}
lassign $box x0 y0 x1 y1
set area [list [expr {double($x0 - $margin) / $unit}] [expr {double($y0 - $margin) / $unit}] \
    [expr {double($x1 + $margin) / $unit}] [expr {double($y1 + $margin) / $unit}]]

# Keep the wiring of the changed nets alone, in this session's copy of the
# layout, and show the layers up to M4 only
set keep {}
foreach name $::env(PICTURE_NETS) {
    if {[$block findNet $name] eq "NULL"} {
        error "eco picture: no net $name in $::env(PICTURE_DEF)"
    }
    dict set keep $name 1
}
set count 0
foreach net [$block getNets] {
    if {[dict exists $keep [$net getName]]} {
        incr count
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set hidden {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
foreach kind {Power Ground} {
    lappend hidden -display_option [list Nets/$kind false]
}
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE)
puts "eco picture: $::env(PICTURE), the wiring of $count nets in ($area) um"
