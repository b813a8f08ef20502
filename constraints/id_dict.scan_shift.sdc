# id_dict, scan shift mode (ps, fF)

# Shift clock on the same port
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is high while the chains shift. The flow sets scan_en_free to leave it
# unconstrained, so that repair also sees the shift paths.
if {![info exists ::scan_en_free]} {
  source [file join [file dirname [info script]] scan_enable.tcl]
  hold_scan_enable scan_en 1
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bucket buffer register files have a typical view alone, so they
# take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# The banks' Liberty views give each output one clock-to-output arc, the bank's latest
# path without derate (write_timing_model keeps the longest). The earliest path to the
# same output is shorter, by the minimum capacitances and by other registers behind it,
# and then takes the 5% early derate: over the outputs of bank route run 13's final
# database, that earliest arrival was 0.884 to 0.910 of the arc at SS and 0.897 to 0.912
# at FF. The views therefore take 0.88 early, so that hold across a bank boundary is not
# read better here than in flat timing (Design review F39). The flat timing check reads
# the banks' own cells, which match nothing here.
set bank_views [get_lib_cells -quiet */dict_bank]
if {[llength $bank_views]} {
  set_timing_derate -early 0.88 -cell_delay $bank_views
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$outside -max 4510 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 4950 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Output stream
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tkeep[*] m_axis_tuser}]
set_output_delay {*}$outside -max 4950 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 4510 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Reset
set_input_delay {*}$outside -max 4510 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Power controller
set_input_delay {*}$outside -max 5500 [get_ports pwr_iso_en]
set_input_delay {*}$outside -min 0 [get_ports pwr_iso_en]
set_output_delay {*}$outside -max 5500 [get_ports {pwr_dict_ready pwr_dict_idle}]
set_output_delay {*}$outside -min 0 [get_ports {pwr_dict_ready pwr_dict_idle}]

# Scan
set_input_delay {*}$outside -max 4510 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4950 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
