# Layout database of an own check

# Stop with a failure when an input is missing
foreach path [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF)]] {
    if {![file isfile $path]} {
        puts "$check_name: FAIL $path is missing"
        exit 1
    }
}

# Read the cells, then the placed or routed design
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
puts "$check_name: read $::env(CHECK_DEF), [llength [$block getInsts]] instances"
