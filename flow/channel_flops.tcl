# Grebe flops out of the SRAM pin channels

# The channels' soft blockages leave room for repair and hold buffers, but
# global placement still puts a few flops there, and legalising after a
# repair can push an upsized flop in, out of reach of every spare flop,
# since no spare may stand in a channel. Move each such flop to the
# channel's mouth; the next detailed placement legalises it beside the
# channel.
proc move_channel_flops {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set north [expr {[$box yMax] >= [$core yMax]}]
        foreach inst [$block getInsts] {
            if {![regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            if {$x + $width <= [$box xMin] || $x >= [$box xMax] || $y + $height <= [$box yMin] || $y >= [$box yMax]} {
                continue
            }
            set y [expr {$north ? [$box yMin] - $height : [$box yMax]}]
            $inst setLocation $x $y
            incr moved
            puts [format "channel flops: %s to the mouth at y = %.3f um" [$inst getName] \
                [expr {$y / double([$block getDbUnitsPerMicron])}]]
        }
    }
    puts "channel flops: $moved flops moved out of the pin channels"
    return $moved
}
