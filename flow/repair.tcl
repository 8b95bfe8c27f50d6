# Grebe repair after placement

# Repair setup on the placed wires with the barred cells kept out, SLVT
# now allowed, then legalise what moved
source [file join [file dirname [info script]] threshold.tcl]
set_dont_use $::env(DONT_USE_CELLS)
allow_slvt
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS) -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Count cells by threshold voltage
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}

# Report the cells and the placed timing at the slow corner
set report [open $::env(REPORTS_DIR)/placed_cells.txt w]
puts $report "cells $cells"
dict for {vt count} $counts {
    puts $report [format "vt %s %d %.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $report "worst_slack [worst_slack -max]"
puts $report "total_negative_slack [total_negative_slack -max]"
close $report
report_worst_slack -max -digits 1
report_tns -digits 1
puts "repair: $cells cells, [dict get $counts SL] SLVT"
check_vt_share placement
