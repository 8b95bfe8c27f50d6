# Grebe pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set middle [expr {$die_y1 / 2}]

proc port_names {patterns} {
    set names [lmap port [get_ports $patterns] { get_name $port }]
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    return $names
}

# Find the west end of the SRAM rows
set row_west $die_x1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_west [expr {min($row_west, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}
set north_south_end [expr {$row_west - 4.0}]

proc bus_bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names [port_names "$bus\[$bit\]"]
    }
    return $names
}

# West edge: lane 0's pixel in the north half, lane 1's in the south half
set_io_pin_constraint -region [format "left:%.3f-%.3f" $middle $die_y1] \
    -pin_names [bus_bits s_axis_tdata 0 63]
set_io_pin_constraint -region [format "left:0-%.3f" $middle] \
    -pin_names [bus_bits s_axis_tdata 64 127]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$middle - 6}] [expr {$middle + 6}]] \
    -pin_names [port_names {s_axis_tvalid s_axis_tlast s_axis_tready}]

# East edge, likewise
set_io_pin_constraint -region [format "right:%.3f-%.3f" $middle $die_y1] \
    -pin_names [bus_bits m_axis_tdata 0 31]
set_io_pin_constraint -region [format "right:0-%.3f" $middle] \
    -pin_names [bus_bits m_axis_tdata 32 63]
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$middle - 6}] [expr {$middle + 6}]] \
    -pin_names [port_names {m_axis_tvalid m_axis_tlast m_axis_tready}]

# North edge west of the SRAMs: clocks, resets and the ring
set_io_pin_constraint -region [format "top:0-%.3f" $north_south_end] \
    -pin_names [port_names {clk rst_n ring_*}]

# South edge west of the SRAMs: scan
set_io_pin_constraint -region [format "bottom:0-%.3f" $north_south_end] \
    -pin_names [port_names {scan_*}]

puts [format "pins: north and south pins west of %.3f um, lanes split at %.3f um" $north_south_end $middle]
