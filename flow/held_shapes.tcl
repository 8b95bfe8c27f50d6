# Grebe held-wire shape list

foreach lef $::env(HELD_LEFS) {
    read_lef $lef
}
read_def $::env(HELD_SHAPES_DEF)

proc shape_line {net shape} {
    if {[$shape isVia]} {
        set what "via [[$shape getTechVia] getName]"
    } else {
        set what [[$shape getTechLayer] getName]
    }
    return "$net\t$what\t[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}

# Write the boxes of every signal net, regular or special, as the router reads them
set dump [open $::env(HELD_SHAPES_LIST) w]
set shapes 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ {}} [$net getName]]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            puts $dump [shape_line $name $box]
            incr shapes
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        puts $dump [shape_line $name $shape]
        incr shapes
    }
}
close $dump
puts "held shapes: $shapes shapes of $::env(HELD_SHAPES_DEF) listed"
