# West input hold paths at FF

source [file join [file dirname [info script]] .. flow clock_arrival.tcl]

# Load the corners as the session under study did
define_corners {*}$::env(PATH_CORNERS)
foreach corner $::env(PATH_CORNERS) {
    foreach lib $::env(PATH_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
if {[info exists ::env(PATH_DEF)]} {
    foreach lef $::env(PATH_LEFS) {
        read_lef $lef
    }
    read_def $::env(PATH_DEF)
} else {
    read_db $::env(PATH_ODB)
}
source $::env(LAYER_RC)
set ::clock_tree_built 1

# Sign-off reads the parasitics ahead of the constraints, the ECO after
# them, and the reference register is picked when the constraints are read
proc read_parasitics {} {
    switch $::env(PATH_SPEF) {
        placement {
            estimate_parasitics -placement
        }
        extract {
            extract_parasitics -ext_model_file $::env(RCX_RULES)
            write_spef $::env(PATH_REPORT).spef
            foreach corner $::env(PATH_CORNERS) {
                read_spef -corner $corner $::env(PATH_REPORT).spef
            }
        }
        default {
            foreach corner $::env(PATH_CORNERS) {
                read_spef -corner $corner $::env(PATH_SPEF)
            }
        }
    }
}
if {$::env(PATH_SPEF_FIRST)} {
    read_parasitics
    read_sdc $::env(PATH_SDC)
} else {
    read_sdc $::env(PATH_SDC)
    read_parasitics
}
set report [open $::env(PATH_REPORT) w]
proc say {text} {
    global report
    puts $report $text
    puts "west hold: $text"
}
say "[lindex [array get ::env PATH_DEF] 1][lindex [array get ::env PATH_ODB] 1] with $::env(PATH_SPEF), corners $::env(PATH_CORNERS)"

# Name the register that the port budgets count from
write_sdc -no_timestamp $::env(PATH_REPORT).sdc
set reference ""
set sdc [open $::env(PATH_REPORT).sdc]
while {[gets $sdc line] >= 0} {
    if {[regexp {set_input_delay .* -min .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{s_axis_tvalid\}\]} $line -> reference]} {
        break
    }
}
close $sdc
if {$reference eq ""} {
    error "west hold: no reference pin on s_axis_tvalid"
}

# Compare the reference with the mean of all clk registers at FF
set pins [dict get [register_clock_pins] clk]
set mean [mean_arrival $pins clk fast]
set arrival [rise_arrival [get_pins $reference] fast]
say [format "reference %s at %.1f ps, mean of %d clk registers %.1f ps at FF" $reference $arrival [llength $pins] $mean]
if {"slow" in $::env(PATH_CORNERS)} {
    say [format "reference at %.1f ps, mean %.1f ps at SS" [rise_arrival [get_pins $reference] slow] [mean_arrival $pins clk slow]]
}

# Count the west input endpoints under the hold margin at FF
set west [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set paths [find_timing_paths -path_delay min -from $west -scene fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 100]
set slacks [lmap path $paths { get_property $path slack }]
set margin $::env(PATH_MARGIN_PS)
set short [llength [lmap slack $slacks { expr {$slack < $margin ? 1 : [continue]} }]]
say [format "west inputs: %d endpoints under 100 ps, %d under %.1f ps, worst %.1f ps at FF" \
    [llength $slacks] $short $margin [tcl::mathfunc::min {*}$slacks]]

# Report each endpoint's worst hold path at FF with both clock paths
foreach endpoint $::env(PATH_ENDPOINTS) {
    set pin [get_pins $endpoint]
    set clock_pin [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
    say [format "endpoint %s clocked at %.1f ps at FF, %+.1f ps from the reference" $endpoint \
        [rise_arrival $clock_pin fast] [expr {[rise_arrival $clock_pin fast] - $arrival}]]
    with_output_to_variable text {
        report_checks -path_delay min -to $pin -scene fast -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
    }
    puts $report $text
}
close $report
puts "west hold: report in $::env(PATH_REPORT)"
