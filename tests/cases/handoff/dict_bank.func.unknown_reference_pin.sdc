# dict_bank hand-off constraints in func whose reference pin is on no register of the bank
# expect: pin 'u_tracker.no_such_register/CLK' not found
set_units -time ps -capacitance fF
current_design dict_bank

# Clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# Scan enable low in function
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets
set_input_delay 450 -max -clock clk -reference_pin [get_pins {u_tracker.no_such_register/CLK}] [all_inputs -no_clocks]
set_input_delay 0 -min -clock clk -reference_pin [get_pins {u_tracker.no_such_register/CLK}] [all_inputs -no_clocks]
set_output_delay 450 -max -clock clk -reference_pin [get_pins {u_tracker.no_such_register/CLK}] [all_outputs]
set_output_delay 0 -min -clock clk -reference_pin [get_pins {u_tracker.no_such_register/CLK}] [all_outputs]
