# Grebe hold ECO on the routed block

# Load both corners, the routed layout and one mode's constraints
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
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
    read_spef -corner slow $name
    read_spef -corner fast $name
}
set spef [file rootname $::env(ECO_OUTPUT)].spef
extract $spef
puts "eco: hold slack before [format %.1f [worst_slack -min]] ps"

# Give the setup slack beyond the margin to leakage where the mode asks for
# it. Slower data cells only add hold slack, so this comes ahead of the
# hold repair.
if {$::env(ECO_VT_SWAP)} {
    source [file join [file dirname [info script]] vt_swap.tcl]
}
source [file join [file dirname [info script]] threshold.tcl]
check_vt_share "the threshold swap"

# Repair hold with the fillers out of the way, padding as in placement
source [file join [file dirname [info script]] padding.tcl]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
check_placement -verbose
global_route -end_incremental

# Route the changed nets, fill the rows again and check the result
detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract $spef
puts "eco: hold slack after [format %.1f [worst_slack -min]] ps"
write_db $::env(ECO_OUTPUT)
