# dict_bank hand-off constraints in func with the output delay of rsp_valid left out
# expect: output port missing set_output_delay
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

# Port budgets, against the reference pin that make handoff found on bank route run 12
set_input_delay 450 -max -clock clk -reference_pin [get_pins {u_tracker.entry_key[456]$_DFF_P_/CLK}] [all_inputs -no_clocks]
set_input_delay 0 -min -clock clk -reference_pin [get_pins {u_tracker.entry_key[456]$_DFF_P_/CLK}] [all_inputs -no_clocks]
set_output_delay 450 -max -clock clk -reference_pin [get_pins {u_tracker.entry_key[456]$_DFF_P_/CLK}] \
  [get_ports {req_credit rsp_miss rsp_local_id[*] rsp_tag[*] scan_out[*] sts_*}]
set_output_delay 0 -min -clock clk -reference_pin [get_pins {u_tracker.entry_key[456]$_DFF_P_/CLK}] \
  [get_ports {req_credit rsp_miss rsp_local_id[*] rsp_tag[*] scan_out[*] sts_*}]
