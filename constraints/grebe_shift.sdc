# Grebe scan shift mode

# Tester clocks
# Both clocks come from one tester source at 100 MHz in phase, so they are
# timed together and the lockup hops between them are checked.
set test_period 10000
create_clock -name clk -period $test_period [get_ports clk]
create_clock -name ring_clk -period $test_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Propagate both clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan enable high
set_case_analysis 1 [get_ports scan_en]

# Derate cells and wires by 5%
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM by 10%, because its Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set core_late $core_edge
set core_early $core_edge

# A layout session with both corners loaded can name the register that
# each side counts from: for setup the one nearest the slow corner's mean,
# for hold the one nearest the fast corner's. A session of one corner,
# as in sign-off, takes the mean of that corner for both.
if {[info exists ::port_reference_pins]} {
    set core_late [list -clock clk -reference_pin [get_pins [dict get $::port_reference_pins late]]]
    set core_early [list -clock clk -reference_pin [get_pins [dict get $::port_reference_pins early]]]
}
set ring_edge [at_mean_arrival ring_clk]

# Every port at 40% of the tester period
set budget [expr {0.4 * $test_period}]

# Core clock ports
set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready scan_in[*] scan_en}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[*]}]
set_input_delay {*}$core_late -max $budget $core_in
set_input_delay {*}$core_early -min 0 $core_in
set_output_delay {*}$core_late -max $budget $core_out
set_output_delay {*}$core_early -min 0 $core_out

# Ring clock ports keep the ring's own 4.5 ns, which is above 40%
set ring_in [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_edge -max 4500 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 4500 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Asynchronous resets
# Each reset enters a two-flop synchroniser in its own domain, so the path
# only needs to settle within a tester period. It has no input delay, is
# bounded here, and has no hold check.
set_max_delay -ignore_clock_latency $test_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
