# Clock tree rebuilt on a placement

# Load both corners and the placement as the tree step does
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(REBUILD_ODB)
read_sdc $::env(REBUILD_SDC)
source $::env(LAYER_RC)
set_dont_use $::env(DONT_USE_CELLS)

# Take the SRAM clock pins off the tree, as the flow does before it
source [file join [file dirname [info script]] .. flow clock_detach.tcl]

# Build the tree with the flow's arguments and nothing after it
repair_clock_inverters
puts "clock rebuild: clock_tree_synthesis $::env(REBUILD_TREE_ARGS)"
clock_tree_synthesis {*}$::env(REBUILD_TREE_ARGS)
estimate_parasitics -placement
report_clock_skew -digits 1
write_db $::env(REBUILD_OUTPUT)
puts "clock rebuild: tree written to $::env(REBUILD_OUTPUT)"
