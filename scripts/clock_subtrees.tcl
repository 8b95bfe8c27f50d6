# Clock subtrees by gate

source [file join [file dirname [info script]] .. flow clock_arrival.tcl]

# Load the slow corner, the layout and the functional constraints
define_corners slow
foreach lib $::env(TREE_LIBS) {
    read_liberty -corner slow $lib
}
read_db $::env(TREE_ODB)
source $::env(LAYER_RC)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef -corner slow $::env(TREE_SPEF)
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
puts "clock subtrees: $::env(TREE_ODB) with $parasitics"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Walk the buffers below one clock net down to the registers and the next
# gates. Each subtree ends at a register, an SRAM or a clock gate.
proc walk {net} {
    set buffers 0
    set chained 0
    set leaves 0
    set sinks {}
    set gates {}
    set levels {}
    set fanouts {}
    set frontier [list [list $net 0]]
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item net depth
            set registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend gates [list $inst $depth]
                } elseif {[is_buffer $inst]} {
                    incr buffers
                    set loads [llength [lmap load [[[$inst findITerm Y] getNet] getITerms] {
                        expr {[$load isInputSignal] ? 1 : [continue]}
                    }]]
                    if {$loads == 1} {
                        incr chained
                    }
                    lappend next [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
                } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                    lappend sinks $inst
                    lappend levels $depth
                    incr registers
                }
            }
            if {$registers} {
                incr leaves
                lappend fanouts $registers
            }
        }
        set frontier $next
    }
    return [dict create buffers $buffers chained $chained leaves $leaves sinks $sinks gates $gates levels $levels fanouts $fanouts]
}

# Spread of the sinks' positions and their arrivals at SS
proc describe {name location trunk tree} {
    global dbu
    set sinks [dict get $tree sinks]
    if {![llength $sinks]} {
        return ""
    }
    set xs {}
    set ys {}
    set arrivals {}
    foreach inst $sinks {
        lassign [$inst getLocation] x y
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
        set arrival [active_arrival [get_pins [$inst getName]/CLK] slow]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set levels [dict get $tree levels]
    set fanouts [dict get $tree fanouts]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[llength $arrivals]} {
        set low [format %.1f [tcl::mathfunc::min {*}$arrivals]]
        set high [format %.1f [tcl::mathfunc::max {*}$arrivals]]
    } else {
        set low -
        set high -
    }
    format "%s\t%s\t%s\t%d\t%d\t%d\t%d-%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" \
        $name $location $trunk [llength $sinks] [dict get $tree buffers] [dict get $tree leaves] \
        [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] [tcl::mathfunc::max {*}$fanouts] \
        $width $height $centre_x $centre_y $low $high
}

# List the root's own subtree, then each gate's, with its position
set table [open $::env(TREE_TABLE) w]
puts $table "gate\tat\ttrunk\tsinks\tbuffers\tleaves\tlevels\tfanout\twidth_um\theight_um\tx_um\ty_um\tss_min_ps\tss_max_ps"
set root [walk [[$block findBTerm clk] getNet]]
if {![dict get $root buffers]} {
    error "clock subtrees: no buffer below the clk port, so no tree is built"
}
puts $table [describe clk port 0 $root]
set pending [dict get $root gates]
set gates 0
set buffers [dict get $root buffers]
while {[llength $pending]} {
    set next {}
    foreach item $pending {
        lassign $item gate trunk
        incr gates
        lassign [$gate getLocation] x y
        set location [format %.1f,%.1f [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set tree [walk [[$gate findITerm GCLK] getNet]]
        incr buffers [dict get $tree buffers]
        set line [describe [$gate getName] $location $trunk $tree]
        if {$line ne ""} {
            puts $table $line
        }
        lappend next {*}[dict get $tree gates]
    }
    set pending $next
}
close $table
puts "clock subtrees: $gates gates, [dict get $root buffers] buffers in the root's subtree ([dict get $root chained] driving a single pin), $buffers in all on clk"

# Count the gates at each depth of the root's subtree
set depths [dict create]
foreach item [dict get $root gates] {
    dict incr depths [lindex $item 1]
}
puts "clock subtrees: gates by buffer levels from the port: [lsort -stride 2 -integer $depths]"
puts "clock subtrees: table in $::env(TREE_TABLE)"
