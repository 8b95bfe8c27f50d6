# Grebe layout picture by unit

# Units by instance name, with the GUI's highlight group and its colour
set units {
    front   8  #ffa500 "front end"       {^u_front\.}
    stack   2  #00ffff "stack control"   {^u_stack\.}
    lane0   5  #008000 "lane 0"          {^g_lane\[0\]\.u_lane\.}
    lane1   7  #0000ff "lane 1"          {^g_lane\[1\]\.u_lane\.}
    nonsep  3  #ff00ff "nonseparable"    {^u_nonsep\.}
    flatten 4  #ff0000 "flatten"         {^u_flatten\.}
    regs    12 #ffc0cb "registers, ring" {^u_(regs|ring)\.|^u_\w*reset}
    spare   1  #ffff00 "spares"          {^spare_}
}

# Name the unit of every cell that carries one
set block [ord::get_db_block]
set unnamed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit group colour label pattern} $units {
        if {[regexp $pattern $name]} {
            set unit_of($inst) $unit
            incr named($unit)
            break
        }
    }
    if {![info exists unit_of($inst)]} {
        lappend unnamed $inst
        set open($inst) 1
    }
}
puts "picture: [array size unit_of] cells named by unit, [llength $unnamed] without"

# Stop when a unit matches no name, to avoid a grey picture after a rename
foreach {unit group colour label pattern} $units {
    if {![info exists named($unit)]} {
        error "picture: no cell matches $pattern ($label)"
    }
}

# Synthesis flattens the hierarchy, so most gates carry no unit in their name.
# Such a gate takes the unit that most cells on its outputs belong to, which
# gives logic to the unit whose registers or SRAM it computes. Clock nets and
# scan pins cast no vote, because the trees and the chains cross every unit.
proc vote {inst from to} {
    upvar #0 unit_of unit_of open open
    if {[info exists unit_of($inst)]} {
        return $unit_of($inst)
    }
    if {![info exists open($inst)]} {
        return ""
    }
    unset open($inst)
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne $from || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach far [$net getITerms] {
            if {[$far getIoType] ne $to || [[$far getMTerm] getName] in {SE SI}} {
                continue
            }
            set unit [vote [$far getInst] $from $to]
            if {$unit ne ""} {
                dict incr votes $unit
            }
        }
    }
    set best ""
    set most 0
    dict for {unit count} $votes {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    if {$best ne ""} {
        set unit_of($inst) $best
    }
    return $best
}
foreach inst $unnamed {
    vote $inst OUTPUT INPUT
}

# Give what drives only ports the unit of its drivers
foreach inst $unnamed {
    if {![info exists unit_of($inst)]} {
        set open($inst) 1
    }
}
foreach inst $unnamed {
    vote $inst INPUT OUTPUT
}

# List the members of each unit, leaving the macros as drawn
foreach {unit group colour label pattern} $units {
    set members($unit) {}
}
foreach inst [$block getInsts] {
    if {[info exists unit_of($inst)] && ![[$inst getMaster] isBlock]} {
        lappend members($unit_of($inst)) [$inst getName]
    }
}
foreach {unit group colour label pattern} $units {
    puts "picture: $label [llength $members($unit)] cells"
}
set grey 0
foreach inst $unnamed {
    if {![info exists unit_of($inst)]} {
        incr grey
    }
}
puts "picture: $grey cells in grey (clock trees, scan buffers, taps)"

# Leave a strip under the die for the legend
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set left [expr {double([$die xMin]) / $dbu}]
set right [expr {double([$die xMax]) / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]
if {![info exists ::env(PICTURE_AREA)]} {
    lappend hidden -area [list $left [expr {$bottom - 12}] $right $top]
}

# Highlights exist only in a running GUI, so draw the picture inside one
# that never opens a window
set draw {
    foreach {unit group colour label pattern} $units {
        foreach name $members($unit) {
            gui::highlight_inst $name $group
        }
    }
    set column [expr {($right - $left) / 5}]
    set entry 0
    foreach {unit group colour label pattern} [concat $units {other - #a0a0a0 "other" -}] {
        set x [expr {$left + 1 + ($entry % 5) * $column}]
        set y [expr {$bottom - 4 - ($entry / 5) * 5}]
        add_label -position [list $x $y] -anchor "left center" -color $colour -size 11 "\u25a0"
        add_label -position [list [expr {$x + 4}] $y] -anchor "left center" -color #e0e0e0 -size 9 $label
        incr entry
    }
    save_image -width $width {*}$hidden $::env(PICTURE)
}
gui::show $draw false
