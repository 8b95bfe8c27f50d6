# Port band occupancy

read_db $::env(BAND_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set depth [expr {round($::env(BAND_UM) * $dbu)}]
set area2 [expr {$dbu * $dbu}]

# Band boxes along the west and east edges of the core
set boxes [dict create \
    west [list [$core xMin] [$core yMin] [expr {[$core xMin] + $depth}] [$core yMax]] \
    east [list [expr {[$core xMax] - $depth}] [$core yMin] [$core xMax] [$core yMax]]]

# Port registers, from the placement groups where the flow made them
set members {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        dict set members [$inst getName] [$group getName]
    }
}
if {![dict size $members]} {
    puts "band density: no placement group in $::env(BAND_ODB), port registers found by name only"
}

# Sort each placed cell's area by where it stands and what it is
proc overlap {a0 a1 b0 b1} {
    expr {max(0, min($a1, $b1) - max($a0, $b0))}
}
set sums {}
proc add {key value} {
    if {[dict exists $::sums $key]} {
        set value [expr {[dict get $::sums $key] + $value}]
    }
    dict set ::sums $key $value
}
set macro_area 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        set kind fill
    } elseif {[dict exists $members [$inst getName]]} {
        set kind port_register
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } else {
        set kind other
    }
    incr count [expr {$kind ne "fill"}]
    set inside 0.0
    dict for {edge edge_box} $boxes {
        lassign $edge_box bx0 by0 bx1 by1
        set shared [expr {double([overlap $x0 $x1 $bx0 $bx1]) * [overlap $y0 $y1 $by0 $by1]}]
        if {$shared > 0} {
            add "$edge,$kind" $shared
            set inside [expr {$inside + $shared}]
        }
    }
    add "rest,$kind" [expr {$area - $inside}]
}

# Report each area in um2 with its share of the area it lies in
proc figure {key} {
    expr {[dict exists $::sums $key] ? [dict get $::sums $key] / $::area2 : 0.0}
}
set core_area [expr {double([$core dx]) * [$core dy] / $area2}]
set band_area [expr {double($depth) * [$core dy] / $area2}]
set rest_area [expr {$core_area - 2 * $band_area - $macro_area / $area2}]
puts [format "band density: core %.1f um2, bands %.1f um wide of %.1f um2 each, macros %.1f um2, rest %.1f um2" \
    $core_area [expr {$depth / $dbu}] $band_area [expr {$macro_area / $area2}] $rest_area]
puts [format "%-6s %12s %12s %12s %12s %10s" area port_regs spares other fill cell_density]
foreach {edge free} [list west $band_area east $band_area rest $rest_area] {
    set cells [expr {[figure $edge,port_register] + [figure $edge,spare] + [figure $edge,other]}]
    puts [format "%-6s %12.1f %12.1f %12.1f %12.1f %9.1f%%" $edge [figure $edge,port_register] \
        [figure $edge,spare] [figure $edge,other] [figure $edge,fill] [expr {100.0 * $cells / $free}]]
}
set all [expr {[figure west,port_register] + [figure east,port_register] + [figure rest,port_register] \
    + [figure west,spare] + [figure east,spare] + [figure rest,spare] + [figure west,other] + [figure east,other] + [figure rest,other]}]
puts [format "band density: %d placed cells without fill and taps, %.1f um2, %.1f%% of the core less its macros" \
    $count $all [expr {100.0 * $all / ($core_area - $macro_area / $area2)}]]
