# Grebe port registers at the edges

# Hold the registers of the west and east streams in a band along their
# edge of the core, so that they stand by their pins (plan, Floorplan).
# Left free, the placer drew the east output register and skid buffer
# towards the level 0 SRAMs, whose read data they load, about 50 um short
# of the pins, and pulled the west input register into the middle with the
# front end's decode on a placement that differed only in the east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {round($::env(PORT_BAND_UM) * $dbu)}]

# Registers that a port reaches through logic alone, walking forward from
# an input and back from an output
proc port_registers {bterm} {
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set found {}
    set seen {}
    set nets [list [$bterm getNet]]
    for {set hop 0} {$hop < 16 && [llength $nets]} {incr hop} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    lappend found $inst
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
    return $found
}

# Each stream's port registers, and on the east the skid buffer that
# loads the output register
set bands [dict create west {} east {}]
foreach bterm [$block getBTerms] {
    set edge [expr {[string match s_axis_* [$bterm getName]] ? "west" :
        [string match m_axis_* [$bterm getName]] ? "east" : ""}]
    if {$edge ne ""} {
        dict lappend bands $edge {*}[port_registers $bterm]
    }
}
foreach inst [$block getInsts] {
    if {[string match u_flatten.g_entry*.held* [$inst getName]]} {
        dict lappend bands east $inst
    }
}

# Band the full height of the core on each edge, which other cells may share
dict for {edge registers} $bands {
    set registers [lsort -unique $registers]
    if {[llength $registers] < 64} {
        error "port registers: only [llength $registers] registers on the $edge stream"
    }
    if {$edge eq "west"} {
        set x0 [$core xMin]
        set x1 [expr {[$core xMin] + $depth}]
    } else {
        set x0 [expr {[$core xMax] - $depth}]
        set x1 [$core xMax]
    }
    set region [odb::dbRegion_create $block ${edge}_ports]
    odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
    set group [odb::dbGroup_create $region ${edge}_ports]
    foreach inst $registers {
        $group addInst $inst
    }
    puts [format "port registers: %d registers in a band %.1f um wide along the %s edge" \
        [llength $registers] [expr {double($depth) / $dbu}] $edge]
}
