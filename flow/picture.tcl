# Grebe layout picture

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and the pins on M4 and M5, without the grid, unless
# PICTURE_HIDE names the layers to leave out. Under about 720 pixels across
# the cells are no longer drawn.
set hidden {}
set layers {M1 M2 M3 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDE)]} {
    set layers $::env(PICTURE_HIDE)
}
foreach layer $layers {
    lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Blockages false}

# Show the supply nets alone, and only part of the die, when asked
if {[info exists ::env(PICTURE_SUPPLY_ONLY)]} {
    lappend hidden -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
if {[info exists ::env(PICTURE_AREA)]} {
    lappend hidden -area $::env(PICTURE_AREA)
}
set width 720
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}

# Colour the standard cells by unit when asked
if {[info exists ::env(PICTURE_UNITS)]} {
    source [file join [file dirname [info script]] picture_units.tcl]
} else {
    save_image -width $width {*}$hidden $::env(PICTURE)
}
puts "picture: $::env(PICTURE)"
