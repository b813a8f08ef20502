# Top timing ECO on the routed database
source flow/common/flow.tcl
source flow/common/route.tcl
source flow/id_dict/clock_balance.tcl
source flow/common/clock_split.tcl
source flow/common/eco_route.tcl
source flow/common/stub_wires.tcl
source flow/common/detour_buffers.tcl
source flow/id_dict/input_skew.tcl
load_stage route 1
read_stage_parasitics route
set_dont_use $dont_use
set_route_layers

# Clock pins over 60 ps of slew at the loaded corners get a buffer halfway along their
# leaf wire. The limit is read at TT, but on these wire-dominated nets the TT slew is
# about 0.95 of the slow corner's: run 9 split at 80 ps and left 10 pins over 60 ps at
# TT.
set clock_sink_slew_limit 60.0
set clock_sink_buffer BUFx8_ASAP7_75t_L
set split [split_slow_clock_sinks $clock_sink_slew_limit $clock_sink_buffer]

# Delay buffers ahead of the leaves of input-slice registers that miss setup at SS (see
# flow/id_dict/input_skew.tcl), one for each 25 ps of the miss and at most two, while
# the leaf's own registers keep 20 ps of setup slack beyond the delay and stand at
# most 30 ps after the registers' mean (sign-off's port skew limit is 45.5 ps; the
# rest is for the routed clock wires and the later stages)
set skewed [delay_input_capture_leaves $balance_corner $gate_delay_buffer 25.0 2 20.0 30.0]

# Signal nets whose routed slew lies within 10% of the 320 ps limit get a buffer where
# their wire runs round a macro row, or midway to their slow loads (see
# flow/common/detour_buffers.tcl)
set detour_slew_threshold 288.0
set detour_buffer_cell BUFx8_ASAP7_75t_R
# An output port's buffer goes midway where the port lies farther than this from its driver
set port_buffer_midway_um 50.0

# One round. Bank run 7 repeated the round on each new extraction, three times, for
# slew that the first round's rerouting had made; the later rounds mended nothing
# (repair_design saw the new nets through wire load models, EST-0027), and sign-off
# then found 2,147 corner spacing markers on M2 to M4 that the router's own check
# did not report, where its route stage had none.
set repaired [eco_round $eco_hold_target $eco_hold_margin $port_buffer_cell $eco_route_end_iteration]

# Markers that the round's router leaves are listed in its report and not routed again.
# After its DRT-1231 retry the router settles at some 750 to 790 markers in the middle
# of the strip, from its first pass on, and no reroute moves that count: every signal
# net routed again (run 10) ended at 754, the marker nets alone (a trial on run 10's
# route database) at 785. Sign-off's routing check found one marker on each of those
# databases, the M4 end-of-line keep-out at bank 1's register file pins that the route
# stage leaves, and run 10's LVS found no short. Each reroute cost the repaired setup, from
# -2.0 ps to -65.0 and -62.8 ps in the flow's extraction (-45.8 and -45.6 ps at
# sign-off).
set drc_report [file join $report_dir eco.drc.rpt]
if {$repaired} {
  puts "ECO: [count_route_violations $drc_report] router markers left in $drc_report for sign-off's routing check"
}

# Wire ends that the stream would drop. At the top some nets kept them through two
# reroutes (run 10, ten nets); they are listed, and sign-off's LVS judges them.
if {[catch {reroute_stub_wires [file join $report_dir eco.stubs.def] 2 $eco_route_end_iteration} rerouted]} {
  puts "ECO: $rerouted"
  set rerouted 1
}
if {$repaired || $rerouted} {
  require_supplies_connected
  save_stage eco
  extract_stage eco
} elseif {$split || $skewed} {
  error "ECO: clock buffers placed, but no timing round routed them"
} else {
  # Unchanged database, so the routed stage's parasitics stand
  save_stage eco
  file copy -force [stage_file route spef] [stage_file eco spef]
}

report_stage eco
report_clock_balance eco [bank_clock_pins]
