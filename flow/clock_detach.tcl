# Grebe SRAM clocks off the tree

# Take the SRAM clock pins off their net before the tree is built. The
# builder would otherwise balance them with the flops on a macro tree of
# their own, and the tree hook hangs them on an earlier point afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock detach: [$inst getName]/$pin has no net"
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "clock detach: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Pad the same masters as in placement
source [file join [file dirname [info script]] padding.tcl]
