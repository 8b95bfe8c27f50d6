# Grebe SDC view of one mode

# Load the slow corner, the routed block and its parasitics
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints, whose port budgets take a register of the
# tree as their reference pin, and write them back out as plain commands
read_sdc $::env(VIEW_SDC_SOURCE)
set body $::env(VIEW_SDC).body
write_sdc -no_timestamp $body

# Read the written file back
set input [open $body]
set text [read $input]
close $input
file delete $body

# Name the build's own design in place of the layout's top
set block [[ord::get_db_block] getName]
set view_name $::env(VIEW_NAME)
if {[regsub -all -line "^current_design\\s+$block\\s*\$" $text "current_design $view_name" text] != 1} {
    puts "sdc view: no single current_design $block line in $::env(VIEW_SDC)"
    exit 1
}

# Put a title on the file
set output [open $::env(VIEW_SDC) w]
puts $output "# Grebe-BTC, $::env(VIEW_MODE) mode: the constraints of the signed-off block as the timing tool holds them"
puts $output "# Times are in ps and loads in fF, the units of the kit's Liberty files"
puts -nonewline $output $text
close $output
puts "sdc view: $::env(VIEW_SDC), design $view_name, from $::env(VIEW_SDC_SOURCE)"
