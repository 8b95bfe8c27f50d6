# Grebe scan stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
    for {set hop 0} {$hop < 32} {incr hop} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops by clock domain
set core {}
set ring {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch -- [clock_root [$inst findITerm CLK]] {
        clk {lappend core $inst}
        ring_clk {lappend ring $inst}
        default {error "scan stitch: [$inst getName] has no clock from clk or ring_clk"}
    }
}
set ring [lmap entry [lsort -integer -index 1 [lmap inst $ring { list $inst {*}[centre $inst] }]] { lindex $entry 0 }]
set total [expr {[llength $core] + [llength $ring]}]
puts "scan stitch: [llength $core] core flops and [llength $ring] ring flops into $chain_count chains"

# Order the core flops along a snake over columns of equal count
set columns [expr {$chain_count / 2}]
set by_x [lsort -integer -index 1 [lmap inst $core { list $inst {*}[centre $inst] }]]
set per_column [expr {double([llength $by_x]) / $columns}]
set snake {}
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {int(round($column * $per_column))}]
    set last [expr {int(round(($column + 1) * $per_column)) - 1}]
    set order [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $order -index 2 [lrange $by_x $first $last]] {
        lappend snake [lindex $entry 0]
    }
}

# Cut the snake into chains of equal length. The chain nearest the ring
# flops takes them too, and gives up as many core flops.
set length [expr {double($total) / $chain_count}]
set ring_chain -1
if {[llength $ring]} {
    set sum_x 0
    set sum_y 0
    foreach inst $ring {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set ring_x [expr {$sum_x / [llength $ring]}]
    set ring_y [expr {$sum_y / [llength $ring]}]
    set best ""
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [centre [lindex $snake [expr {int(($chain + 0.5) * [llength $snake] / $chain_count)}]]] x y
        set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set ring_chain $chain
        }
    }
}
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {int(round(($chain + 1) * $length))}]
    if {$chain >= $ring_chain && $ring_chain >= 0} {
        set end [expr {$end - [llength $ring]}]
    }
    if {$chain == $chain_count - 1} {
        set end [llength $snake]
    }
    lappend chains [lrange $snake $start [expr {$end - 1}]]
    set start $end
}

# Keep a synchroniser's first stage off the end of a chain
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    set own [clock_root [$inst findITerm CLK]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return [expr {[clock_root [[$iterm getInst] findITerm CLK]] ne $own}]
        }
    }
    return 0
}

# Move the last flop that is no first stage to the end of a run of flops
proc end_off_first_stage {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $flops $index]]} {
            set last [lindex $flops $index]
            return [concat [lreplace $flops $index $index] [list $last]]
        }
    }
    error "scan stitch: every flop of a run is a synchroniser's first stage"
}

# The ring flops end in the lockup latch, which counts as logic
if {[llength $ring]} {
    set ring [end_off_first_stage $ring]
}

# Wire each chain from scan_in through its flops to scan_out
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set links 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set flops [end_off_first_stage $flops]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no scan port pair $chain"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }

    # Ring flops go first, then a lockup latch that holds their last bit
    # through the core clock's edge
    if {$chain == $ring_chain} {
        foreach inst $ring {
            [$inst findITerm SI] connect $previous
            set previous [net_of [$inst findITerm QN] scan_link_[incr links]]
        }
        set last [lindex $ring end]
        set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
        [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$lockup findITerm D] connect $previous
        $lockup setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
        $lockup setPlacementStatus PLACED
        set previous [net_of [$lockup findITerm Q] scan_link_[incr links]]
    }

    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] scan_link_[incr links]]
    }

    # Move scan_out off its tie cell and onto the last flop
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        foreach iterm [$tied getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {!$loads} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    set size [expr {[llength $flops] + ($chain == $ring_chain ? [llength $ring] : 0)}]
    puts "scan stitch: chain $chain has $size flops[expr {$chain == $ring_chain ? " with the ring behind a lockup latch" : ""}]"
}

# Tie the lockup latches to the supplies
global_connect
