# Grebe synthesis with gatesyn

set_thread_count $::env(THREADS)
puts "synth: $::env(SYNTH_TOP) at [llength $::env(SYNTH_FILES)] files, $::env(THREADS) threads"

# Read libraries, macros last because the first file sets the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBS)
read_lef $::env(SYNTH_LEFS)

# Keep registers as written so that sign-off's RTL check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Give each constant output its own tie cell
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# Read the design
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters $::env(SYNTH_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Build, keeping the inner stages for the equivalence check
file mkdir $::env(SYNTH_REPORTS)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# Write the netlist and reports
report_results
report_results > $::env(SYNTH_REPORTS)/results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/cells.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt
write_netlist $::env(SYNTH_NETLIST)
puts "synth: wrote $::env(SYNTH_NETLIST)"
