# Setup and hold through the cells that an ECO took into use

foreach lib $::env(PATH_LIBS) {
    read_liberty $lib
}
read_db $::env(PATH_ODB)
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
source $::env(PATH_SDC)
set_propagated_clock [all_clocks]
puts "eco paths: [file tail $::env(PATH_SDC)] on $::env(PATH_ODB) with $::env(PATH_SPEF)"

# Cells of the patch, from its edits
set used {}
set edits [open $::env(PATH_EDITS)]
while {[gets $edits line] >= 0} {
    lassign [split $line \t] kind cell
    if {$kind eq "connect" && [string match spare_* $cell] && [lsearch -exact $used $cell] < 0} {
        lappend used $cell
    }
}
close $edits
if {![llength $used]} {
    error "eco paths: no spare cell in $::env(PATH_EDITS)"
}

# Worst path through each output of a used gate, and into and out of each used flop
set table [open $::env(PATH_TABLE) w]
puts $table [format "%-28s %-22s %10s" cell pin "$::env(PATH_CHECK) slack"]
set worst ""
foreach cell [lsort $used] {
    set sequential [llength [get_pins -quiet $cell/CLK]]
    set selections {}
    if {$sequential} {
        lappend selections [list D -to [get_pins $cell/D]] [list QN -from [get_pins $cell/CLK]]
    } else {
        foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
            lappend selections [list [get_property $pin lib_pin_name] -through $pin]
        }
    }
    foreach selection $selections {
        set path [lindex [find_timing_paths -path_delay $::env(PATH_CHECK) {*}[lrange $selection 1 end] -sort_by_slack] 0]
        if {$path eq ""} {
            error "eco paths: no timed path through $cell/[lindex $selection 0]"
        }
        set slack [get_property $path slack]
        puts $table [format "%-28s %-22s %10.1f" $cell [lindex $selection 0] $slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $cell [lindex $selection 0] $path]
        }
    }
}
close $table
lassign $worst slack cell pin
puts [format "eco paths: worst %s slack through the patch %.1f ps, at %s/%s" $::env(PATH_CHECK) $slack $cell $pin]
report_checks -path_delay $::env(PATH_CHECK) -through [get_pins $cell/*] -format full_clock_expanded -digits 1 \
    > $::env(PATH_TABLE).worst
