# dict_bank in functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is low in functional operation. The flow sets scan_en_free to leave it
# unconstrained, so that repair also sees the shift paths.
if {![info exists ::scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port loads and drivers
set inputs [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $inputs
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
}

# On-chip variation
# The table macros have only a typical view, so they take 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets
# Every bank port is registered in the bank and in the top's bank_port, so each
# boundary path runs from one register to the other in 909 - 27 = 882 ps. The top's
# side (its register, the clamp and the wire to the bank edge) gets 450 ps, the same
# as the top's own output budget, and the bank's side keeps 432 ps for its pin buffer,
# wire and register. The same split serves both directions.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
