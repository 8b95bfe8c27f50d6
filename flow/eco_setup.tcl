# Grebe setup ECO on the routed block

# Load the slow corner alone, as sign-off times setup. With the fast corner
# loaded too, the constraints count the port budgets from the register that
# lies nearest the mean arrival at both corners at once, which stood 17 ps
# earlier than the slow corner's mean on the four-level block, so the flow
# read 17 ps of setup slack on the east input paths that sign-off did not.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_INPUT)
source $::env(LAYER_RC)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Time the routed block on extracted parasitics
proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $name
    read_spef $name
}
set spef [file rootname $::env(ECO_OUTPUT)].spef
extract $spef

# Read the constraints again on the extracted wires. Read before them, the
# port budgets counted from a register chosen on arrivals without wires.
read_sdc $::env(ECO_SDC)
read_spef $spef
puts "eco: setup slack before [format %.1f [worst_slack -max]] ps"

# After the hold passes, read setup again and repair only what fails
source [file join [file dirname [info script]] port_paths.tcl]
if {$::env(ECO_SETUP_FINAL)} {
    report_port_paths "ECO, after the hold passes"
    if {[worst_slack -max] >= 0} {
        puts "eco: setup met after the hold passes, nothing to repair"
        write_db $::env(ECO_OUTPUT)
        exit
    }
    source [file join [file dirname [info script]] threshold.tcl]
    source [file join [file dirname [info script]] padding.tcl]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -repair_tns 100
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    extract $spef
    puts "eco: setup slack after [format %.1f [worst_slack -max]] ps"
    report_port_paths "ECO, final setup pass"
    write_db $::env(ECO_OUTPUT)
    exit
}

# Repair setup up to the margin, first in LVT and RVT and then with SLVT on
# what still fails, with the fillers out of the way
source [file join [file dirname [info script]] threshold.tcl]
source [file join [file dirname [info script]] padding.tcl]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100
if {[worst_slack -max] < 0} {
    allow_slvt
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 {*}$::env(SLVT_REPAIR_OPTIONS)
    set_dont_use $::env(DONT_USE_CELLS)
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# Give the slack beyond the margin to leakage. The twins share footprint
# and pins, so the swap needs no routing.
source [file join [file dirname [info script]] vt_swap.tcl]
check_vt_share "the threshold swap"

# Route the changed nets, fill the rows again and check the result
detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract $spef
puts "eco: setup slack after [format %.1f [worst_slack -max]] ps"
write_db $::env(ECO_OUTPUT)
