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

# Match the ring_clk tree to the clk tree at FF, where shift-mode hold
# binds. The tree hook matched them on placement estimates, which read the
# routed clk tree about 20 ps slower than it is, so the ring arrived late
# and the hold repair padded every crossing into it. Delay buffers leave
# or join the ring root, a whole buffer at a time, and the changed nets are
# routed and extracted before hold is read.
source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set registers [register_clock_pins]
proc ring_gap {} {
    expr {[mean_arrival [dict get $::registers ring_clk] ring_clk fast]
        - [mean_arrival [dict get $::registers clk] clk fast]}
}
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
set gap [ring_gap]
set change [expr {min(round($gap / $step), [llength $buffers] - 1)}]
puts [format "eco: ring_clk %+.1f ps from clk at FF, %d delay buffers of %.1f ps" $gap [llength $buffers] $step]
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
    puts [format "eco: ring_clk %+.1f ps from clk at FF with %d delay buffers" [ring_gap] [llength [ring_delay_buffers]]]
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
write_db $::env(ECO_OUTPUT)
