# Grebe scan stitching by location

source [file join [file dirname [info script]] scan_chain.tcl]
source [file join [file dirname [info script]] channel_flops.tcl]
move_channel_flops

# The chains are stitched on the global placement with the pins in place
# and stay out of it. Stitched on the placement without pins, they tied the
# west input registers to the east output registers, which had stood
# side by side there, and dragged the east ones west.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
lassign [scan_flops_by_domain $block] core ring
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

# Cut the snake into chains, the ring flops last behind a lockup latch
set ring_chain [nearest_chain $snake $ring $chain_count]
set chains [cut_chains $snake $ring $ring_chain $chain_count]
if {[llength $ring]} {
    set ring [end_off_first_stage $ring]
}

# Wire each chain from scan_in through its flops to scan_out
set ::scan_links 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [end_off_first_stage [lindex $chains $chain]]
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
    set ring_flops [expr {$chain == $ring_chain ? $ring : {}}]
    set previous [wire_chain $chain $previous $ring_flops $flops]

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
    set size [expr {[llength $flops] + [llength $ring_flops]}]
    puts "scan stitch: chain $chain has $size flops[expr {[llength $ring_flops] ? " with the ring behind a lockup latch" : ""}]"
}

# Buffer each scan port as the flow buffered the others, which it passed
# over while they were unconnected, and mark the buffers as it marks its own
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set buffer_master [$port_buffer getMaster]
if {![string match BUF* [$buffer_master getName]]} {
    error "scan stitch: scan_en has no port buffer"
}
proc place_near {inst bterm} {
    $inst setSourceType TIMING
    set core [[ord::get_db_block] getCoreArea]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    set head [odb::dbNet_create $block scan_head_$chain]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $head
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_input_$chain]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $head
    place_near $buffer $scan_in

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tail [$scan_out getNet]
    set port_net [odb::dbNet_create $block [$scan_out getName]]
    $scan_out disconnect
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master scan_output_$chain]
    [$buffer findITerm A] connect $tail
    [$buffer findITerm Y] connect $port_net
    place_near $buffer $scan_out
}
puts "scan stitch: [expr {2 * $chain_count}] scan port buffers of [$buffer_master getName]"

# Tie the lockup latches and buffers to the supplies
global_connect
