# Grebe spare cells

# Clusters of spare gates and flops on a regular grid over the standard-cell
# area, for fixes on metal alone. Each gate input and each flop pin is tied
# low through a tie cell of the cluster, outputs stay open, and the gates and
# ties are dont_touch. The flops stay free, because the tree builder stops on
# a dont_touch flop; their clock pin is tied low, so that no tree reaches them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set cluster_cells {
    inv    INVx1_ASAP7_75t_R    4
    buf    BUFx2_ASAP7_75t_R    1
    hold   HB1xp67_ASAP7_75t_R  1
    delay  HB3xp67_ASAP7_75t_R  1
    nand2  NAND2x1_ASAP7_75t_R  4
    nor2   NOR2x1_ASAP7_75t_R   4
    and2   AND2x2_ASAP7_75t_R   2
    or2    OR2x2_ASAP7_75t_R    2
    aoi22  AOI22x1_ASAP7_75t_R  1
    oai22  OAI22x1_ASAP7_75t_R  1
    ao21   AO21x1_ASAP7_75t_R   1
    oa21   OA21x2_ASAP7_75t_R   1
    ao22   AO22x1_ASAP7_75t_R   1
    xor2   XOR2x1_ASAP7_75t_R   1
    xnor2  XNOR2x1_ASAP7_75t_R  1
    flop   SDFHx1_ASAP7_75t_R   3
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set pins_per_tie 12

# Keep-outs: each SRAM with its placement halo, and the pin channels' blockages
set halo [expr {round($::env(SPARE_KEEPOUT_UM) * $dbu)}]
set ::keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_keepout {x0 y0 x1 y1} {
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return $box
        }
    }
    return ""
}

# Grid centres, each moved sideways out of a keep-out by the shorter way,
# and dropped where that leaves its own grid cell
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set half_width [expr {round(3.0 * $dbu)}]
set half_height [expr {round(1.5 * $dbu)}]
set targets {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        for {set step 0} {$step < 4} {incr step} {
            set box [in_keepout [expr {$x - $half_width}] [expr {$y - $half_height}] \
                [expr {$x + $half_width}] [expr {$y + $half_height}]]
            if {$box eq ""} {
                break
            }
            lassign $box bx0 by0 bx1 by1
            set left [expr {$bx0 - $half_width}]
            set right [expr {$bx1 + $half_width}]
            set x [expr {$x - $left < $right - $x ? $left : $right}]
        }
        set shift [expr {abs($x - round([$core xMin] + ($column + 0.5) * $pitch_x))}]
        if {$box ne "" || $shift > $pitch_x / 2} {
            puts [format "spares: grid point %d,%d dropped, no free place within its cell" $column $row]
            continue
        }
        lappend targets [list $x $y]
    }
}

# Create each cluster around its centre, in rows of cells that detailed
# placement then legalises
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set created 0
set cluster 0
foreach target $targets {
    lassign $target centre_x centre_y
    set prefix [format "spare_c%02d" $cluster]
    set x [expr {$centre_x - $half_width}]
    set y [expr {$centre_y - 2 * $row_height}]
    set loose {}
    foreach {kind master_name count} $cluster_cells {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            if {$x > $centre_x + $half_width} {
                set x [expr {$centre_x - $half_width}]
                incr y $row_height
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loose $iterm
                }
            }
            incr created
        }
    }

    # Tie the inputs low, a tie cell to each group of pins
    set tie_index 0
    for {set first 0} {$first < [llength $loose]} {incr first $pins_per_tie} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr x [$tie_master getWidth]
        set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $loose $first [expr {$first + $pins_per_tie - 1}]] {
            $iterm connect $net
        }
        incr tie_index
        incr created
    }
    incr cluster
}
global_connect

# Hold the gates, ties and tie nets, and leave the flops free
set held [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_*_flop_* $name]} continue
    set name
}]
set_dont_touch [get_cells $held]
set_dont_touch [get_nets spare_*]
puts [format "spares: %d cells in %d clusters on a %d x %d grid of %.1f x %.1f um" $created $cluster \
    $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# Pad the same masters as in the rest of placement
source [file join [file dirname [info script]] padding.tcl]
