# Worst paths of the SRAMs and of each edge

foreach lib $::env(PATH_LIBS) {
    read_liberty $lib
}
read_db $::env(PATH_ODB)
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
source $::env(PATH_SDC)
set_propagated_clock [all_clocks]
puts "timing paths: [file tail $::env(PATH_SDC)] on $::env(PATH_ODB) with $::env(PATH_SPEF)"

# Report the worst setup path of each group of pins
set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
set groups [list \
    "into an SRAM" [list -to [get_pins -of_objects $macros -filter "direction == input"]] \
    "out of an SRAM" [list -from $macros] \
    "west input" [list -from [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]] \
    "west output" [list -to [get_ports s_axis_tready]] \
    "east input" [list -from [get_ports m_axis_tready]] \
    "east output" [list -to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]] \
    "north input" [list -from [get_ports {ring_in_data[*] ring_in_valid}]] \
    "north output" [list -to [get_ports {ring_out_data[*] ring_out_valid}]] \
    "south input" [list -from [get_ports {scan_in[*] scan_en}]] \
    "south output" [list -to [get_ports {scan_out[*]}]]]
close [open $::env(PATH_REPORT) w]
foreach {name selection} $groups {
    set report [open $::env(PATH_REPORT) a]
    puts $report "### $name"
    close $report
    report_checks -path_delay max {*}$selection -format full_clock_expanded -digits 1 >> $::env(PATH_REPORT)
    puts "timing paths: $name"
}
