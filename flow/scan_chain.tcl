# Grebe scan chain procedures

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

# Sort the scan flops by clock domain, ring flops in order of x
# Spare flops stay off the chains until a fix takes them into use
proc scan_flops_by_domain {block} {
    set core {}
    set ring {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        switch -- [clock_root [$inst findITerm CLK]] {
            clk {lappend core $inst}
            ring_clk {lappend ring $inst}
            default {error "scan chain: [$inst getName] has no clock from clk or ring_clk"}
        }
    }
    set ring [lmap entry [lsort -integer -index 1 [lmap inst $ring { list $inst {*}[centre $inst] }]] { lindex $entry 0 }]
    list $core $ring
}

# Pick the chain whose middle lies nearest the ring flops
proc nearest_chain {order ring chain_count} {
    if {![llength $ring]} {
        return -1
    }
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
        lassign [centre [lindex $order [expr {int(($chain + 0.5) * [llength $order] / $chain_count)}]]] x y
        set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set ring_chain $chain
        }
    }
    return $ring_chain
}

# Cut an order of core flops into chains of equal length. The ring chain
# takes the ring flops too, and gives up as many core flops.
proc cut_chains {order ring ring_chain chain_count} {
    set length [expr {double([llength $order] + [llength $ring]) / $chain_count}]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set end [expr {int(round(($chain + 1) * $length))}]
        if {$chain >= $ring_chain && $ring_chain >= 0} {
            set end [expr {$end - [llength $ring]}]
        }
        if {$chain == $chain_count - 1} {
            set end [llength $order]
        }
        lappend chains [lrange $order $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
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
    error "scan chain: every flop of a run is a synchroniser's first stage"
}

# Wire one chain from the net at its head through the core flops, a lockup
# latch on the core clock, the ring flops and the last core flop. Returns
# the net of the last output. The ring flops stand late in the chain
# because their clock arrives after the core clock's mean, to which the scan
# ports are timed: at the head of a chain the first ring flop missed hold
# from scan_in by up to 37 ps at FF. The latch opens on the core clock's low
# phase, so the hop into the later ring clock holds by half a shift cycle.
# A core flop still ends the chain, so that scan_out, which the functional
# mode times on the core clock, is no crossing from the ring.
proc wire_chain {chain previous ring flops} {
    set block [ord::get_db_block]
    if {[llength $ring]} {
        set head [lrange $flops 0 end-1]
        set tail [lrange $flops end end]
    } else {
        set head $flops
        set tail {}
    }
    foreach inst $head {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] scan_link_[incr ::scan_links]]
    }
    if {[llength $ring]} {
        set last [lindex $head end]
        set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
        set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
        [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$lockup findITerm D] connect $previous
        $lockup setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
        $lockup setPlacementStatus PLACED
        set previous [net_of [$lockup findITerm Q] scan_link_[incr ::scan_links]]
    }
    foreach inst [concat $ring $tail] {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] scan_link_[incr ::scan_links]]
    }
    return $previous
}
