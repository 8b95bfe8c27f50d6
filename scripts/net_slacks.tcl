# Setup slack of every net at its driver

foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_db $::env(SLACK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
read_spef $::env(SLACK_SPEF)

# Write the worst setup slack through each driving pin, in ps
set out [open $::env(SLACK_TABLE) w]
set count 0
set nameless 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} {
        continue
    }
    set net [get_property $pin net]
    set slack [get_property $pin slack_max]
    if {$net eq "" || $slack eq "" || ![string is double $slack]} {
        continue
    }
    if {[catch {get_full_name $net} name]} {
        incr nameless
        continue
    }
    puts $out "$name\t$slack"
    incr count
}
close $out
if {$count == 0} {
    error "net slacks: no slack found"
}
puts "net slacks: $count nets written to $::env(SLACK_TABLE), $nameless driving pins with no named net left out"
