# Grebe hold ECO on the routed block

# Load both corners, the routed layout and one mode's constraints
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
source $::env(LAYER_RC)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Time the routed block on extracted parasitics
proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $name
    read_spef -corner slow $name
    read_spef -corner fast $name
}
set spef [file rootname $::env(ECO_OUTPUT)].spef
extract $spef

# Count the port budgets' setup side from the register nearest the slow
# corner's mean and their hold side from the fast corner's, as sign-off
# does one corner at a time. A register nearest both means at once stood
# 16.7 ps off the slow corner's mean.
source [file join [file dirname [info script]] clock_arrival.tcl]
port_reference_pins
read_sdc $::env(ECO_SDC)
read_spef -corner slow $spef
read_spef -corner fast $spef

# Match the ring_clk tree to the clk tree at FF in shift mode, the one
# mode that times the crossings between them, as both clocks come from one
# tester source there. Matched on the mean arrivals, the handshake's
# crossings into the ring still saw up to 28 ps of skew between the early
# register unit leaves and the gated ring leaves, and the hold repair
# padded each of them. The ring root's delay is set instead to leave the
# fewest crossing endpoints, in either direction, under the hold margin.
# Delay buffers leave or join the ring root a whole buffer at a time, and
# the changed nets are routed and extracted before hold is read.
set block [ord::get_db_block]
set registers [register_clock_pins]
proc ring_gap {} {
    expr {[mean_arrival [dict get $::registers ring_clk] ring_clk fast]
        - [mean_arrival [dict get $::registers clk] clk fast]}
}
proc crossing_slacks {from to} {
    set paths [find_timing_paths -path_delay min -from [all_registers -clock $from -clock_pins] \
        -to [all_registers -clock $to -data_pins] -group_path_count 100000 -endpoint_path_count 1 -slack_max 200]
    lmap path $paths { get_property $path slack }
}
proc crossing_report {into out_of} {
    format "worst %s ps into the ring and %s ps out of it" \
        [expr {[llength $into] ? [format %.1f [tcl::mathfunc::min {*}$into]] : "none"}] \
        [expr {[llength $out_of] ? [format %.1f [tcl::mathfunc::min {*}$out_of]] : "none"}]
}
set change 0
if {$::env(ECO_RING_MATCH)} {
    set buffers [ring_delay_buffers]
    if {![llength $buffers]} {
        error "eco: no delay buffer at the ring_clk root"
    }
    set steps {}
    foreach buffer $buffers {
        lappend steps [expr {[rise_arrival [get_pins [$buffer getName]/Y] fast ring_clk]
            - [rise_arrival [get_pins [$buffer getName]/A] fast ring_clk]}]
    }
    set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    set into [crossing_slacks clk ring_clk]
    set out_of [crossing_slacks ring_clk clk]
    if {![llength $into] || ![llength $out_of]} {
        error "eco: no timed crossing between clk and ring_clk under the mode's constraints"
    }
    puts [format "eco: ring_clk %+.1f ps from clk at FF, %d delay buffers of %.1f ps, crossings %s" \
        [ring_gap] [llength $buffers] $step [crossing_report $into $out_of]]

    # Count the crossing endpoints under the margin for each buffer taken
    # off (or added), and take the fewest, then the best worst slack
    set margin $::env(ECO_HOLD_MARGIN_PS)
    set best ""
    for {set taken -4} {$taken < [llength $buffers]} {incr taken} {
        set shift [expr {$taken * $step}]
        set short 0
        foreach slack $into {
            incr short [expr {$slack + $shift < $margin}]
        }
        foreach slack $out_of {
            incr short [expr {$slack - $shift < $margin}]
        }
        set worst [expr {min([tcl::mathfunc::min {*}$into] + $shift, [tcl::mathfunc::min {*}$out_of] - $shift)}]
        if {$best eq "" || $short < [lindex $best 1] || ($short == [lindex $best 1] && $worst > [lindex $best 2])} {
            set best [list $taken $short $worst]
        }
    }
    set change [lindex $best 0]
    puts [format "eco: %d delay buffers off the ring root leave %d crossing endpoints under %.1f ps" \
        $change [lindex $best 1] $margin]
}
if {$change != 0} {
    remove_fillers
    global_route -start_incremental

    # Take buffers off at the port, or add them there
    if {$change > 0} {
        foreach buffer [lrange $buffers 0 [expr {$change - 1}]] {
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                set load [$iterm getInst]
                if {$load ne $buffer} {
                    set held [$load isDoNotTouch]
                    $load setDoNotTouch 0
                    $iterm disconnect
                    $iterm connect $input
                    $load setDoNotTouch $held
                }
            }
            $buffer setDoNotTouch 0
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            if {[$input getWire] ne "NULL"} {
                odb::dbWire_destroy [$input getWire]
            }
        }
    } else {
        set location [[lindex $buffers 0] getLocation]
        set dbu [$block getDbUnitsPerMicron]
        set location [lmap value $location { expr {double($value) / $dbu} }]
        for {set added 0} {$added < -$change} {incr added} {
            insert_buffer -buffer_cell $::env(RING_CLOCK_DELAY_BUFFER) -net [get_nets ring_clk] \
                -location $location -buffer_name ring_clock_delay_eco -net_name ring_clock_delay_eco
            set_dont_touch [get_cells [[lindex [ring_delay_buffers] 0] getName]]
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_ring_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    extract $spef
    puts [format "eco: ring_clk %+.1f ps from clk at FF with %d delay buffers, crossings %s" [ring_gap] \
        [llength [ring_delay_buffers]] [crossing_report [crossing_slacks clk ring_clk] [crossing_slacks ring_clk clk]]]
}
puts "eco: hold slack before [format %.1f [worst_slack -min]] ps"

# Give the setup slack beyond the margin to leakage where the mode asks for
# it. Slower data cells only add hold slack, so this comes ahead of the
# hold repair.
if {$::env(ECO_VT_SWAP)} {
    source [file join [file dirname [info script]] vt_swap.tcl]
}
source [file join [file dirname [info script]] threshold.tcl]
check_vt_share "the threshold swap"

# Repair hold with the fillers out of the way, padding as in placement
source [file join [file dirname [info script]] padding.tcl]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
check_placement -verbose
global_route -end_incremental

# Route the changed nets, fill the rows again and check the result
detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract $spef
puts "eco: hold slack after [format %.1f [worst_slack -min]] ps"
source [file join [file dirname [info script]] port_paths.tcl]
report_port_paths "ECO, [file rootname [file tail $::env(ECO_OUTPUT)]] hold pass"
write_db $::env(ECO_OUTPUT)
