# Product stage trial

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and wires by 5%
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports at the west edge's budget
set inputs [get_ports {colour[*] alpha[*] scan_en}]
set_input_delay -clock clk -max 365 $inputs
set_input_delay -clock clk -min 0 $inputs
set_output_delay -clock clk -max 365 [get_ports {product[*]}]
set_output_delay -clock clk -min 0 [get_ports {product[*]}]
