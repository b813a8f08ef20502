# dict_bank in scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is high for the whole shift
source [file join [file dirname [info script]] scan_enable.tcl]
hold_scan_enable scan_en 1

# Port loads and drivers
set inputs [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]

# On-chip variation
# The table macros have only a typical view, so they take 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets
# The functional budget of 450 ps is 49.5% of 909 ps, and shift keeps that share.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4950 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4950 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
