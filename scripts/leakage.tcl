# Leakage of the standard cells at one corner

foreach lib $::env(LEAKAGE_LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEAKAGE_LEFS) {
    read_lef $lef
}
read_def $::env(LEAKAGE_DEF)
read_sdc $::env(LEAKAGE_SDC)

# Sum leakage by threshold voltage, leaving the SRAMs and physical cells out
set sums [dict create L 0.0 R 0.0 SL 0.0]
set counts [dict create L 0 R 0 SL 0]
set spare_watts 0.0
set spare_area 0.0
set spare_count 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    set watts [lindex [sta::instance_power $cell [sta::cmd_corner]] 2]
    dict set sums $vt [expr {[dict get $sums $vt] + $watts}]
    dict incr counts $vt

    # Spare cells, counted with the rest and also on their own
    if {[string match spare_* [get_full_name $cell]]} {
        set spare_watts [expr {$spare_watts + $watts}]
        set spare_area [expr {$spare_area + [get_property [get_lib_cells */$master] area]}]
        incr spare_count
    }
}
set total 0.0
dict for {vt watts} $sums {
    set total [expr {$total + $watts}]
    puts [format "leakage: %-2s %6d cells %9.3f uW" $vt [dict get $counts $vt] [expr {$watts * 1e6}]]
}
puts [format "leakage: all standard cells %9.3f uW at %s" [expr {$total * 1e6}] $::env(LEAKAGE_CORNER)]
puts [format "leakage: spare cells %d cells %.1f um2 %9.3f uW, included above" $spare_count $spare_area \
    [expr {$spare_watts * 1e6}]]
