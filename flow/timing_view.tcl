# Grebe timing view of one corner

# Load only this corner's libraries, so that every arc is of this corner
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Write the block as one cell
write_timing_model -library_name grebe_$::env(VIEW_CORNER) -cell_name grebe $::env(VIEW_LIB)
puts "timing view: $::env(VIEW_LIB) at $::env(VIEW_CORNER)"
