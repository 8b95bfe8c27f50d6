# Grebe layout view

read_db $::env(VIEW_ODB)

# Block every routing layer over the die, leaving the pins and the M9 straps
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "layout view: $::env(VIEW_LEF)"
