# Power of each instance in one activity window

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Write the total of each instance in watts
set cells [get_cells *]
puts "instance power: [llength $cells] instances"
set report [open $::env(POWER_TABLE) w]
foreach cell $cells {
    set values [sta::instance_power $cell [sta::cmd_corner]]
    puts $report "[get_full_name $cell] [lindex $values 3]"
}
close $report
puts "instance power: wrote $::env(POWER_TABLE)"
