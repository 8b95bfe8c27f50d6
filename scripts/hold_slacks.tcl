# Hold slack of every endpoint at one corner

foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_ODB)
source $::env(HOLD_RC)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

# Take the parasitics from a SPEF, or estimate them from the placement or
# from a global route
if {$::env(HOLD_SPEF) eq "placement"} {
    estimate_parasitics -placement
} elseif {$::env(HOLD_SPEF) eq "global_route"} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route
    estimate_parasitics -global_routing
} else {
    read_spef $::env(HOLD_SPEF)
}
puts "hold slacks: parasitics from $::env(HOLD_SPEF)"

# Write the worst hold slack of each endpoint in ps
report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 2 \
    > $::env(HOLD_TABLE)
puts "hold slacks: worst [format %.2f [worst_slack -min]] ps, table in $::env(HOLD_TABLE)"
