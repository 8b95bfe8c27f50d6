# Grebe held-wire layout check

set_thread_count $::env(HELD_THREADS)
foreach lef $::env(HELD_LEFS) {
    read_lef $lef
}
read_def $::env(HELD_PATCHED)

# Count the routing violations, wiring faults and antenna violations of the
# whole patched layout, every net now regular again
detailed_route -check_only -output_drc $::env(HELD_DRC_REPORT) -verbose 0
set violations [drt::detailed_route_num_drvs]
set faults [check_wiring -verbose]
set antennas [check_antennas -report_file [file rootname $::env(HELD_DRC_REPORT)]_antennas.rpt]
puts "held check: $violations routing violations, $faults wiring faults, $antennas antenna violations"
if {$violations + $faults + $antennas > 0} {
    error "held check: the patched layout is not clean, see $::env(HELD_DRC_REPORT)"
}
