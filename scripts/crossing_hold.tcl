# Shift-mode hold by clock pair

foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)
puts "crossing hold: $::env(HOLD_ODB) with $::env(HOLD_SPEF), worst hold [format %.1f [worst_slack -min]] ps"

# Worst endpoints of each launching and capturing clock, ports included
set margin $::env(HOLD_MARGIN_PS)
foreach {from to} {clk clk clk ring_clk ring_clk clk ring_clk ring_clk} {
    set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set worst [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
        puts [format "crossing hold: %-8s to %-8s no timed path" $from $to]
        continue
    }
    set path [lindex $worst 0]
    puts [format "crossing hold: %-8s to %-8s worst %6.1f ps at %s from %s, %d endpoints under %.1f ps" \
        $from $to [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [llength $paths] $margin]
}

# Endpoints fed from the scan inputs
set path [lindex [find_timing_paths -path_delay min -from [get_ports scan_in*] -group_path_count 1] 0]
puts [format "crossing hold: scan_in worst %.1f ps at %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
