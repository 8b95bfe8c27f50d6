# Grebe timing view of one corner

# Load only this corner's libraries, so that every arc is of this corner
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Write the block as one cell under the build's own name
set view $::env(VIEW_LIB)
set view_name $::env(VIEW_NAME)
write_timing_model -library_name ${view_name}_$::env(VIEW_CORNER) -cell_name $view_name $view

# Find the corner's operating conditions in the first kit library
set kit [lindex $::env(VIEW_LIBS) 0]
set channel [open $kit]
if {[string match *.gz $kit]} {
    zlib push gunzip $channel
}
set header [read $channel 20000]
close $channel
if {![regexp {default_operating_conditions\s*:\s*"?([^\s";]+)} $header -> condition]} {
    puts "timing view: no default_operating_conditions in $kit"
    exit 1
}
set values {}
foreach {all name body} [regexp -all -inline {operating_conditions\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{([^\}]*)\}} $header] {
    if {$name ne $condition} {
        continue
    }
    foreach key {process temperature voltage} {
        if {[regexp "$key\\s*:\\s*(-?\[0-9.\]+)" $body -> value]} {
            dict set values $key $value
        }
    }
}
if {[dict size $values] != 3} {
    puts "timing view: no complete operating_conditions group $condition in $kit"
    exit 1
}

# Add the operating conditions after the nominal values
# The writer states the corner by nom_process, nom_voltage and
# nom_temperature alone, and a top-level tool that picks its conditions by
# name finds nothing in such a file. The step stops where the kit's values
# differ from the nominal values that the writer put in the file.
set channel [open $view]
set lines [split [read -nonewline $channel] \n]
close $channel
set output {}
set added 0
foreach line $lines {
    lappend output $line
    if {[regexp {^(\s*)nom_(process|temperature|voltage)\s*:\s*(-?[0-9.]+)} $line -> indent key value]} {
        if {abs($value - [dict get $values $key]) > 1e-6} {
            puts "timing view: nom_$key $value in $view, $condition in $kit has [dict get $values $key]"
            exit 1
        }
        if {$key eq "voltage"} {
            lappend output "" "${indent}operating_conditions ($condition) \{"
            foreach key {process temperature voltage} {
                lappend output "$indent  $key : [dict get $values $key];"
            }
            lappend output "$indent\}" "${indent}default_operating_conditions : $condition;"
            incr added
        }
    }
}
if {$added != 1} {
    puts "timing view: no single nom_voltage line in $view"
    exit 1
}

# Check that the file holds the one cell of that name
set cells [lsearch -all -regexp $lines {^\s*cell\s*\(}]
set named [lsearch -all -regexp $lines "^\\s*cell\\s*\\(\\s*\"?$view_name\"?\\s*\\)"]
if {[llength $cells] != 1 || [llength $named] != 1} {
    puts "timing view: [llength $cells] cells in $view, [llength $named] of them named $view_name, not one"
    exit 1
}

set channel [open $view w]
puts $channel [join $output \n]
close $channel
puts "timing view: $view, cell $view_name at $::env(VIEW_CORNER), operating conditions $condition\
    (process [dict get $values process], [dict get $values voltage] V, [dict get $values temperature] C)"
