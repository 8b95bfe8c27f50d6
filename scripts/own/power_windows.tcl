# Standard-cell power of the activity windows

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Take parasitics from the SPEF if one is given, else estimate them from the placement
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "power: parasitics from $::env(POWER_SPEF)"
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
    puts "power: parasitics estimated from the placement"
}

# Report each window from its own activity
foreach {name vcd report} $::env(POWER_WINDOWS) {
    puts "power: window $name from $vcd"
    read_vcd -scope $::env(POWER_SCOPE) $vcd
    report_activity_annotation
    report_power -format json -digits 4 > $report
    puts "power: window $name written to $report"
}
