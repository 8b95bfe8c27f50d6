# Grebe layout view

read_db $::env(VIEW_ODB)

# Block every routing layer over the die, leaving the pins and the M9 straps
set view $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $view

# Keep routing and cut layers alone in the obstructions
# The writer blocks every layer that the placed cells draw, and the kit's
# cells draw the implant layers LVTN, LVTP, RVTN and RVTP. None of its
# options leaves a layer out, so those layers are dropped here.
set tech [[ord::get_db] getTech]
set channel [open $view]
set lines [split [read -nonewline $channel] \n]
close $channel
set output {}
set dropped {}
set obstructions 0
set keep 1
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obstructions 1
    } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
        set obstructions 0
        set keep 1
    } elseif {$obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer [$tech findLayer $name]
        set keep [expr {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}}]
        if {!$keep} {
            lappend dropped $name
        }
    }
    if {$keep} {
        lappend output $line
    }
}

# Give the macro the build's own name
# The MACRO, FOREIGN and END lines name the block, and each must stand
# exactly once, so that the macro and its GDS cell keep one name.
set block [[ord::get_db_block] getName]
set view_name $::env(VIEW_NAME)
foreach {kind pattern} [list MACRO "^MACRO $block\\s*\$" FOREIGN "^\\s*FOREIGN $block\\s" END "^END $block\\s*\$"] {
    set found [lsearch -all -regexp $output $pattern]
    if {[llength $found] != 1} {
        puts "layout view: [llength $found] $kind lines for $block in $view, not one"
        exit 1
    }
    set index [lindex $found 0]
    regsub "\\m$block\\M" [lindex $output $index] $view_name line
    lset output $index $line
}

set channel [open $view w]
puts $channel [join $output \n]
close $channel
puts "layout view: $view, macro $view_name, obstructions left out on [expr {[llength $dropped] ? [lsort -unique $dropped] : "no layer"}]"
