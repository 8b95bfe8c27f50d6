# Grebe scan chain order by clock leaf

source [file join [file dirname [info script]] scan_chain.tcl]

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
lassign [scan_flops_by_domain $block] core ring

# Find each chain's head net and tail pin behind the port buffers. Repair
# may have put a pair of inverters in place of a buffer.
proc scan_element {iterm} {
    expr {[$iterm getMTerm] ne "NULL" && ([[$iterm getMTerm] getName] eq "SI"
        || [string match scan_lockup_* [[$iterm getInst] getName]])}
}
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set hop 0} {$hop < 8} {incr hop} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength [lmap iterm $loads { expr {[scan_element $iterm] ? $iterm : [continue]} }]]} {
            break
        }
        if {[llength $loads] != 1 || ![regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            error "scan order: scan_in\[$chain\] reaches no chain"
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lappend heads $net

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tail $scan_out
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set tail [[$iterm getInst] findITerm A]
        }
    }
    lappend tails $tail
}

# Take the chains apart: scan inputs, tails and the lockup latches
foreach inst [concat $core $ring] {
    [$inst findITerm SI] disconnect
}
foreach tail $tails {
    $tail disconnect
}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && [string match scan_link_* [$net getName]] && ![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
}
set ::scan_links 0
foreach net [$block getNets] {
    if {[regexp {^scan_link_([0-9]+)$} [$net getName] -> index] && $index > $::scan_links} {
        set ::scan_links $index
    }
}

# Group the core flops by the clock net at their pins
set leaves [dict create]
foreach inst $core {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
set leaf_centres {}
dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    lappend leaf_centres [list $leaf [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}
puts "scan order: [llength $core] core flops on [dict size $leaves] clock leaves, [llength $ring] ring flops"

# Order the leaves along a snake over columns of about equal flop count,
# and the flops of each leaf along the column's direction, so that a chain
# leaves a leaf only once
set columns [expr {$chain_count / 2}]
set per_column [expr {double([llength $core]) / $columns}]
set column_leaves {}
set column {}
set count 0
foreach entry [lsort -integer -index 1 $leaf_centres] {
    lappend column $entry
    incr count [llength [dict get $leaves [lindex $entry 0]]]
    if {$count >= ([llength $column_leaves] + 1) * $per_column && [llength $column_leaves] < $columns - 1} {
        lappend column_leaves $column
        set column {}
    }
}
lappend column_leaves $column
set order {}
set index 0
foreach column $column_leaves {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 2 $column] {
        set flops [dict get $leaves [lindex $entry 0]]
        foreach item [lsort -integer $direction -index 2 [lmap inst $flops { list $inst {*}[centre $inst] }]] {
            lappend order [lindex $item 0]
        }
    }
    incr index
}

# Cut the order into chains, the ring flops last behind a lockup latch
set ring_chain [nearest_chain $order $ring $chain_count]
set chains [cut_chains $order $ring $ring_chain $chain_count]
if {[llength $ring]} {
    set ring [end_off_first_stage $ring]
}

# Wire each chain again from its head to its tail
set hops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [end_off_first_stage [lindex $chains $chain]]
    set ring_flops [expr {$chain == $ring_chain ? $ring : {}}]
    set last [wire_chain $chain [lindex $heads $chain] $ring_flops $flops]
    [lindex $tails $chain] connect $last
    for {set position 1} {$position < [llength $flops]} {incr position} {
        set before [[[lindex $flops [expr {$position - 1}]] findITerm CLK] getNet]
        incr hops [expr {$before ne [[[lindex $flops $position] findITerm CLK] getNet]}]
    }
    set size [expr {[llength $flops] + [llength $ring_flops]}]
    puts "scan order: chain $chain has $size flops[expr {[llength $ring_flops] ? " with the ring behind a lockup latch" : ""}]"
}
puts "scan order: $hops hops between clock leaves"

# Tie the lockup latch to the supplies
global_connect
