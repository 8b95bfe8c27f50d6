# Grebe functional mode

# Core clock of the 1.2 GHz grade. Synthesis maps at the period that it is
# given in SYNTH_CORE_PERIOD_PS, the 1.1 GHz grade's, so that the netlist
# keeps that grade's area and the faster cells enter after the floorplan.
set core_period 833
if {[info exists ::env(SYNTH_CORE_PERIOD_PS)]} {
    set core_period $::env(SYNTH_CORE_PERIOD_PS)
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Propagate both clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan enable low. The layout flow sets SCAN_EN_FREE so that
# repair also sees the shift paths and the scan_en tree.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Sign-off holds scan_en constant in both modes, so the flow repairs
    # only its hold, slew and load. Its setup into the clock gates, which
    # the tree clocks early, would otherwise be chased at the core period.
    set_false_path -setup -from [get_ports scan_en]
}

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

# West edge, the display-list interpreter
set west_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_late -max 365 $west_in
set_input_delay {*}$core_early -min 0 $west_in
set_output_delay {*}$core_late -max 365 [get_ports s_axis_tready]
set_output_delay {*}$core_early -min 0 [get_ports s_axis_tready]

# East edge, the halftoner
set east_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_late -max 455 $east_out
set_output_delay {*}$core_early -min 0 $east_out
set_input_delay {*}$core_late -max 455 [get_ports m_axis_tready]
set_input_delay {*}$core_early -min 0 [get_ports m_axis_tready]

# North edge, configuration ring
set ring_in [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_edge -max 4500 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 4500 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# South edge, scan, at 40% of the core period
set scan_budget [expr {0.4 * $core_period}]
set scan_in [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_late -max $scan_budget $scan_in
set_input_delay {*}$core_early -min 0 $scan_in
set_output_delay {*}$core_late -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_early -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# Each reset enters a two-flop synchroniser in its own domain, so the path
# only needs to settle within a period of that domain. It has no input
# delay, is bounded here, and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring handshake crossings
# The clocks are asynchronous here. Request and acknowledge pass through
# two-flop synchronisers, and the data they carry is held stable while
# requested, so each crossing is bounded to one core period, which keeps the
# spread between the data bits under the synchronisers' two cycles.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
