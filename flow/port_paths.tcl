# Grebe port paths

# Worst setup and hold slack of the port paths at each edge of the block
proc port_path_slacks {} {
    set edges [dict create \
        "west inputs" [list -from [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]] \
        "west output" [list -to [get_ports s_axis_tready]] \
        "east outputs" [list -to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]] \
        "east input" [list -from [get_ports m_axis_tready]]]
    set found [dict create]
    dict for {edge selection} $edges {
        foreach {side delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1] 0]
            dict set found $edge $side [expr {$path eq "" ? "" : [get_property $path slack]}]
        }
    }
    return $found
}

proc report_port_paths {stage} {
    dict for {edge slacks} [port_path_slacks] {
        puts [format "port paths: %s, %-12s setup %7.1f ps, hold %7.1f ps" $stage $edge \
            [dict get $slacks setup] [dict get $slacks hold]]
    }
}

# Repair setup where a hold pass has left a port path short of it
proc repair_port_setup {stage} {
    set short 0
    dict for {edge slacks} [port_path_slacks] {
        if {[dict get $slacks setup] ne "" && [dict get $slacks setup] < 0} {
            incr short
        }
    }
    report_port_paths $stage
    if {!$short} {
        return 0
    }
    repair_timing -setup -setup_margin 0 -repair_tns 100
    report_port_paths "$stage, after repair"
    return 1
}
