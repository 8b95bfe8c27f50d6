# Grebe floorplan and scan check

# Targets of the specification
set target_utilisation 0.54
set target_aspect 1.6
set scan_chains 20
set chain_spread 0.05
set sram_halo 2.0
set sram_channel 12.0
set top_signal_layer M7
set supply_layers {M1 M2 M8 M9}
set sram_grid_layers {M5 M6 M7}

# Targets of this build: its stack depth, a pinned outline, and level 0's
# distance from the east edge where the rows are not centred
set stack_levels $::env(STACK_LEVELS)
set pinned_outline [expr {[info exists ::env(CORE_WIDTH_UM)] && $::env(CORE_WIDTH_UM) ne ""}]
set level0_from_east [expr {[info exists ::env(SRAM_LEVEL0_FROM_EAST_UM)] ? $::env(SRAM_LEVEL0_FROM_EAST_UM) : ""}]
set track_tolerance 0.048

set failures 0
proc fail {message} {
    incr ::failures
    puts "check_floorplan: FAIL $message"
}
proc note {message} {
    puts "check_floorplan: $message"
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# Hold the flow's settings to the targets
if {abs($::env(CORE_TARGET_UTILISATION) - $target_utilisation) > 1e-6} {
    fail "the flow starts at $::env(CORE_TARGET_UTILISATION) utilisation, not $target_utilisation"
}
if {abs($::env(CORE_TARGET_ASPECT) - $target_aspect) > 1e-6} {
    fail "the flow's aspect is $::env(CORE_TARGET_ASPECT), not $target_aspect"
}
if {$::env(SCAN_CHAINS) != $scan_chains} {
    fail "the flow stitches $::env(SCAN_CHAINS) chains, not $scan_chains"
}
if {$::env(MAX_ROUTING_LAYER) ne $top_signal_layer} {
    fail "signals may route up to $::env(MAX_ROUTING_LAYER), not $top_signal_layer"
}
note "settings: utilisation $::env(CORE_TARGET_UTILISATION), aspect $::env(CORE_TARGET_ASPECT),\
    $::env(SCAN_CHAINS) chains, signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Read the placed design
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Outline and starting utilisation, counting the floorplan's own cells
set width [microns [$core dx]]
set height [microns [$core dy]]
set floorplan [open $::env(FLOORPLAN_DEF)]
set used 0.0
set listing 0
while {[gets $floorplan line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set listing 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$listing && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $floorplan
set utilisation [expr {$used / ($width * $height)}]
if {abs($utilisation - $target_utilisation) > 0.01} {
    fail [format "the floorplan starts at %.1f%% utilisation" [expr {100 * $utilisation}]]
}
if {abs($width / $height - $target_aspect) > 0.02 * $target_aspect} {
    fail [format "the core is %.2f to 1, not %.1f to 1 east to west" [expr {$width / $height}] $target_aspect]
}
note [format "core %.2f x %.2f um, %.2f to 1, %.1f%% used at the floorplan" \
    $width $height [expr {$width / $height}] [expr {100 * $utilisation}]]

# Pinned outline: the core's size and margin as the settings give them
if {$pinned_outline} {
    set margin $::env(CORE_MARGIN_UM)
    if {abs($width - $::env(CORE_WIDTH_UM)) > 1e-3 || abs($height - $::env(CORE_HEIGHT_UM)) > 1e-3} {
        fail [format "the core is %.3f x %.3f um, not the pinned %s x %s um" \
            $width $height $::env(CORE_WIDTH_UM) $::env(CORE_HEIGHT_UM)]
    }
    if {abs([microns [$core xMin]] - $margin) > 1e-3 || abs([microns [$core yMin]] - $margin) > 1e-3} {
        fail "the core does not start $margin um inside the die"
    }
    note "outline pinned at $::env(CORE_WIDTH_UM) x $::env(CORE_HEIGHT_UM) um"
} else {
    note "outline sized from the netlist, not yet pinned"
}

set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die [$block getDieArea]

# Rows: each lane's levels from the deepest in the west to level 0 in the
# east, a pin channel between pairs, and level 0's pin edge in its place
proc check_rows {macros levels channel_width level0_from_east core_x1} {
    set order {}
    for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
        lappend order $level
    }
    foreach lane {0 1} {
        if {![dict exists $macros $lane] || [lsort -integer [dict keys [dict get $macros $lane]]] ne [lreverse $order]} {
            fail "lane $lane does not have SRAMs of levels [lreverse $order]"
            continue
        }
        set edges [dict get $macros $lane]
        set placed [lsort -real -index 1 [lmap level $order { list $level [lindex [dict get $edges $level] 0] }]]
        if {[lmap entry $placed { lindex $entry 0 }] ne $order} {
            fail "lane $lane runs [lmap entry $placed { lindex $entry 0 }] from west to east, not $order"
        }
        set channels {}
        for {set level 2} {$level < $levels} {incr level 2} {
            set channel [expr {[lindex [dict get $edges [expr {$level - 1}]] 0] - [lindex [dict get $edges $level] 1]}]
            if {abs($channel - $channel_width) > 1.0} {
                fail [format "lane %d's pin channel east of level %d is %.2f um wide" $lane $level $channel]
            }
            lappend channels [format %.2f $channel]
        }
        set from_east [expr {$core_x1 - [lindex [dict get $edges 0] 1]}]
        if {$level0_from_east ne "" && abs($from_east - $level0_from_east) > $::track_tolerance} {
            fail [format "lane %d's level 0 has its pin edge %.3f um from the east edge, not %s um" \
                $lane $from_east $level0_from_east]
        }
        note [format "lane %d: SRAMs %s from west to east, pin channels %s um, level 0's pin edge %.3f um from the east edge" \
            $lane $order [join $channels ", "] $from_east]
    }
}

# SRAMs: upright, lane 0 against the north edge and lane 1 against the
# south edge, in the middle third or with level 0 at its set place, pins
# facing the shared channel or the logic on the outside, level 0 nearest
# the east edge
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {g_lane\\?\[([0-9]+)\\?\][./]g_level\\?\[([0-9]+)\\?\]} [$inst getName] -> lane level]} {
        fail "macro [$inst getName] is not a stack SRAM"
        continue
    }
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    dict set macros $lane $level [list $x0 $x1 $y0 $y1]
    set orientation [$inst getOrient]
    set name "lane $lane level $level"
    if {$y1 - $y0 <= $x1 - $x0} {
        fail "$name lies with its long side east to west"
    }
    if {$level0_from_east eq "" && ($x0 < $core_x0 + ($core_x1 - $core_x0) / 3 || $x1 > $core_x0 + 2 * ($core_x1 - $core_x0) / 3)} {
        fail "$name is outside the middle third of the width"
    }
    set edge [expr {$lane == 0 ? abs($y1 - $core_y1) : abs($y0 - $core_y0)}]
    if {$edge > 0.01} {
        fail "$name stands [format %.2f $edge] um off its edge"
    }
    set pins_west [expr {$orientation in {R0 MX}}]
    if {$pins_west != ($level % 2)} {
        fail "$name faces its pins [expr {$pins_west ? "west" : "east"}] ($orientation)"
    }
}
check_rows $macros $stack_levels $sram_channel $level0_from_east $core_x1

# Keep-outs: no cell in a macro's halo, and soft blockages over the channels
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    dict for {lane levels} $macros {
        dict for {level edges} $levels {
            lassign $edges mx0 mx1 my0 my1
            if {$x1 > $mx0 - $sram_halo + 1e-3 && $x0 < $mx1 + $sram_halo - 1e-3 &&
                $y1 > $my0 - $sram_halo + 1e-3 && $y0 < $my1 + $sram_halo - 1e-3} {
                incr intruders
                if {$intruders <= 5} {
                    fail "[$inst getName] stands in the halo of lane $lane level $level"
                }
            }
        }
    }
}
set soft 0
foreach blockage [$block getBlockages] {
    incr soft [$blockage isSoft]
}
set channel_blockages [expr {2 * (($stack_levels - 1) / 2)}]
if {$soft < $channel_blockages} {
    fail "the pin channels have $soft soft blockages, not one a row for each channel ($channel_blockages)"
}
note "keep-outs: $intruders cells in SRAM halos, $soft soft blockages"

# Pin sides
proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] == [$die xMin]} { return [list west [microns [$box yMin]]] }
        if {[$box xMax] == [$die xMax]} { return [list east [microns [$box yMin]]] }
        if {[$box yMax] == [$die yMax]} { return [list north [microns [$box xMax]]] }
        if {[$box yMin] == [$die yMin]} { return [list south [microns [$box xMax]]] }
    }
    return [list none 0]
}
set sram_west $core_x1
dict for {lane levels} $macros {
    dict for {level edges} $levels {
        set sram_west [expr {min($sram_west, [lindex $edges 0])}]
    }
}
set sides [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [side_of $bterm] side place
    switch -glob -- $name {
        s_axis_* { set wanted west }
        m_axis_* { set wanted east }
        scan_* { set wanted south }
        default { set wanted north }
    }
    if {$side ne $wanted} {
        fail "$name is on the $side edge, not the $wanted"
    } elseif {$wanted in {north south} && $place > $sram_west} {
        fail "$name lies east of the SRAM rows"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getRoutingLevel]
            if {$layer > [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]} {
                fail "$name has a pin above $top_signal_layer"
            }
        }
    }
    dict incr sides $side
}
note "pins by edge: $sides"

# Supplies: rails and straps only on their layers, and the SRAM mesh on M5
# to M7 only over an SRAM and its halo. Shapes under 2 um are the landings
# of via stacks.
set dbu [$block getDbUnitsPerMicron]
set sram_areas {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set grow [expr {round($sram_halo * $dbu)}]
        lappend sram_areas [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
}
proc over_sram {box} {
    foreach area $::sram_areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set layers {}
    set stray {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || max([$box getDX], [$box getDY]) <= 2 * $dbu} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} {
                lappend layers $layer
            }
            if {$layer in $sram_grid_layers && ![over_sram $box]} {
                dict incr stray $layer
            }
        }
    }
    foreach layer $layers {
        if {$layer ni $supply_layers && $layer ni $sram_grid_layers} {
            fail "[$net getName] has straps on $layer"
        }
    }
    dict for {layer count} $stray {
        fail "[$net getName] has $count straps on $layer away from the SRAMs"
    }
    note "[$net getName] on [lsort $layers]"
}

# Scan chains: trace each from scan_in through SI and QN to scan_out
# A buffer or inverter of any name: one signal input and the output Y
proc repeater {master} {
    set inputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    expr {$inputs == 1 && [$master findMTerm Y] ne "NULL"}
}

proc follow {net} {
    set found {}
    set nets [list $net]
    for {set hop 0} {$hop < 8 && [llength $nets]} {incr hop} {
        set behind {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out*} [$bterm getName]]} {
                    lappend found [list port $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[string match DLL* $master] && $pin eq "D"} {
                    lappend found [list lockup $inst]
                } elseif {[repeater [$inst getMaster]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend behind $output
                    }
                }
            }
        }
        set nets $behind
    }
    if {[llength $found] != 1} {
        return [list end ""]
    }
    return [lindex $found 0]
}
# Functional scan flops; spare flops are counted apart and must be on no chain
set flops 0
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        incr flops
    }
}
set lengths {}
set seen 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set length 0
    set lockups 0
    set net [$port getNet]
    while 1 {
        lassign [follow $net] kind object
        if {$kind eq "flop"} {
            if {[string match spare_* [$object getName]]} {
                fail "chain $chain runs through the spare flop [$object getName]"
            }
            incr length
            set net [[$object findITerm QN] getNet]
        } elseif {$kind eq "lockup"} {
            incr lockups
            set net [[$object findITerm Q] getNet]
        } else {
            break
        }
        if {$net eq "NULL" || $length > $flops} {
            set kind end
            break
        }
    }
    if {$kind ne "port" || [$object getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain breaks after $length flops"
    }
    incr seen $length
    lappend lengths $length
}
if {[llength $lengths]} {
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > (1 + $chain_spread) * $mean || $shortest < (1 - $chain_spread) * $mean} {
        fail "chains run from $shortest to $longest flops, more than 5% off their mean"
    }
    if {$seen != $flops} {
        fail "the chains hold $seen of $flops scan flops"
    }
    note "chains: $seen of $flops flops in [llength $lengths] chains of $shortest to $longest"
}

# Spare cells: none in a keep-out, and a spare flop near every functional flop
# Collect the SRAM keep-outs once. Walking every instance for each spare
# cell took four minutes of each build's check.
set keepouts {}
set halo [expr {round(2.0 * $dbu)}]
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
        set keepout [$macro getBBox]
        lappend keepouts [list [$macro getName] [expr {[$keepout xMin] - $halo}] [expr {[$keepout yMin] - $halo}] \
            [expr {[$keepout xMax] + $halo}] [expr {[$keepout yMax] + $halo}]]
    }
}
set spare_cells 0
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr placed_cells
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    incr spare_cells
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout macro_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            fail "[$inst getName] lies in the keep-out of $macro_name"
        }
    }
    foreach blockage [$block getBlockages] {
        set keepout [$blockage getBBox]
        if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin]
            && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
            fail "[$inst getName] lies in a pin channel"
        }
    }
}
set spare_reach_um 20.0
if {![llength $spare_flops]} {
    fail "no spare flops"
} else {
    set worst 0.0
    set worst_flop ""
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set nearest 1e9
        foreach spare $spare_flops {
            set other [$spare getBBox]
            set distance [expr {hypot([$box xMin] - [$other xMin], [$box yMin] - [$other yMin]) / $dbu}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_flop [$inst getName]
        }
    }
    if {$worst > $spare_reach_um} {
        fail [format "%s is %.1f um from the nearest spare flop, more than %.0f um" $worst_flop $worst $spare_reach_um]
    }
    note [format "spares: %d cells (%.2f%% of %d placed), %d flops on no chain; every functional flop within %.1f um of one" \
        $spare_cells [expr {100.0 * $spare_cells / $placed_cells}] $placed_cells [llength $spare_flops] $worst]
}

# Port registers: each register that a stream's port reaches through logic
# alone stands within reach of its pin, and one on several ports within
# reach of the nearest. The limit lies under the 46.9 um at which the west
# input registers had stood in release 1.3 and over the 36 um at which a
# control register stands when its pin is held near the middle of the edge
# (runs/port_registers_1.rst).
proc check_port_registers {reach} {
    set block [ord::get_db_block]
    set nearest [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match {[sm]_axis_*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set box [$bterm getBBox]
        set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set seen [dict create]
        set nets [list [$bterm getNet]]
        for {set hop 0} {$hop < 16 && [llength $nets]} {incr hop} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set name [$inst getName]
                    if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} {
                        continue
                    }
                    dict set seen $name 1
                    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
                        set box [$inst getBBox]
                        set distance [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $pin_x)
                            + abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $pin_y)}]
                        if {![dict exists $nearest $name] || $distance < [lindex [dict get $nearest $name] 0]} {
                            dict set nearest $name [list $distance [$bterm getName]]
                        }
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other getNet] ne "NULL" && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    if {![dict size $nearest]} {
        fail "no register found on the s_axis and m_axis ports"
        return
    }
    set distances [lsort -real [lmap {name entry} $nearest { lindex $entry 0 }]]
    set far 0
    dict for {name entry} $nearest {
        lassign $entry distance port
        if {$distance > $reach} {
            incr far
            if {$far <= 5} {
                fail [format "%s stands %.1f um from %s, more than %.0f um" $name $distance $port $reach]
            }
        }
    }
    if {$far > 5} {
        fail "[expr {$far - 5}] more port registers stand over [format %.0f $reach] um from their pins"
    }
    note [format "port registers: %d, median %.1f um and at most %.1f um from their pins (limit %.0f um)" \
        [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end] $reach]
}
check_port_registers 40.0

if {$failures} {
    note "$failures failures"
    exit 1
}
note "passed"
