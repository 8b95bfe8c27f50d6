# Grebe placement padding

# Keep a site free on either side of the masters whose pins the detailed
# router could not reach when they abutted (runs/grebe_route_1.rst)
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $::env(PADDED_MASTERS) {
            if {[string match $pattern [$master getName]]} {
                lappend padded [$master getName]
                break
            }
        }
    }
}
if {![llength $padded]} {
    error "padding: no master matches $::env(PADDED_MASTERS)"
}
set_placement_padding -masters $padded -left 1 -right 1
puts "padding: one site either side of [llength $padded] masters"
