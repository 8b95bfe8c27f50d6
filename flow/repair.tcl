# Grebe repair after placement

# Repair setup on the placed wires with the barred cells kept out, first
# in LVT and RVT. SLVT then goes only to the cells of the paths that still
# fail, and what moved is legalised.
source [file join [file dirname [info script]] threshold.tcl]
set_dont_use $::env(DONT_USE_CELLS)
puts "repair: cells not used: $::env(DONT_USE_CELLS)"
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS) -repair_tns 100
check_vt_share "the repair without SLVT"
report_worst_slack -max -digits 1
allow_slvt
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS) -repair_tns 100 {*}$::env(SLVT_REPAIR_OPTIONS)
detailed_placement
source [file join [file dirname [info script]] channel_flops.tcl]
if {[move_channel_flops]} {
    detailed_placement
}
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
