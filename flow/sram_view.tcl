# Grebe SRAM layout view

# The platform's fakeregfile covers its own M4 supply rails with an M4
# obstruction, so no via can reach them from above. This writes a copy in
# which the M4 obstruction stops one spacing short of each supply rail.
# Usage: tclsh sram_view.tcl IN.lef OUT.lef

lassign $argv source target
set text [read [open $source]]
set spacing 0.024

# Collect the supply rails
set rails {}
foreach pin {VDD VSS} {
    if {![regexp "PIN $pin\\s.*?END $pin" $text block]} {
        error "sram view: no pin $pin in $source"
    }
    foreach {- y0 y1} [regexp -all -inline {RECT\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+)\s*;} $block] {
        lappend rails [list $y0 $y1]
    }
}
set rails [lsort -real -index 0 $rails]

# Find the M4 obstruction
if {![regexp {(OBS.*?LAYER M4 ;\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $text whole head x0 y0 x1 y1]} {
    error "sram view: no M4 obstruction in $source"
}

# Split it into the gaps between the rails
set boxes {}
set bottom $y0
foreach rail $rails {
    lassign $rail rail_y0 rail_y1
    set top [expr {$rail_y0 - $spacing}]
    if {$top > $bottom} {
        lappend boxes [format "    RECT %s %.3f %s %.3f ;" $x0 $bottom $x1 $top]
    }
    set bottom [expr {$rail_y1 + $spacing}]
}
if {$y1 > $bottom} {
    lappend boxes [format "    RECT %s %.3f %s %.3f ;" $x0 $bottom $x1 $y1]
}
set start [expr {[string first $whole $text] + [string length $head]}]
set end [expr {[string first $whole $text] + [string length $whole] - 1}]
set text [string replace $text $start $end "[string trimleft [join $boxes \n]]"]

set out [open $target w]
puts -nonewline $out $text
close $out
puts "sram view: $target with [llength $rails] supply rails left open on M4"
