# Bank timing ECO on the routed database
source flow/common/flow.tcl
source flow/common/route.tcl
source flow/common/clock_split.tcl
source flow/common/eco_route.tcl
source flow/common/stub_wires.tcl
source flow/common/detour_buffers.tcl
load_stage route 1
read_stage_parasitics route
set_dont_use $dont_use
set_route_layers

# Clock pins over 60 ps of slew at the loaded corners get a buffer halfway along their
# leaf wire. The limit is read at TT, but on these wire-dominated nets the TT slew is
# about 0.95 of the slow corner's: top run 9 split at 80 ps and left 10 pins over 60 ps
# at TT.
set split [split_slow_clock_sinks 60.0 BUFx8_ASAP7_75t_L]

# Signal nets whose routed slew lies within 10% of the 320 ps limit get a buffer where
# their wire runs round a macro row, or midway to their slow loads (see
# flow/common/detour_buffers.tcl)
set detour_slew_threshold 288.0
set detour_buffer_cell BUFx8_ASAP7_75t_R
# An output port's buffer goes midway where the port lies farther than this from its driver
set port_buffer_midway_um 50.0

# The round runs only where the routed bank misses setup, or keeps less hold than the
# margin that timing across the levels needs (4 to 6 ps).
set eco_hold_target 4
set eco_hold_margin 6
set port_buffer_cell BUFx4_ASAP7_75t_R
# One round. Bank run 7 repeated the round on each new extraction, three times, for
# slew that the first round's rerouting had made; the later rounds mended nothing
# (repair_design saw the new nets through wire load models, EST-0027), and sign-off
# then found 2,147 corner spacing markers on M2 to M4 that the router's own check
# did not report, where its route stage had none.
set repaired [eco_round $eco_hold_target $eco_hold_margin $port_buffer_cell $eco_route_end_iteration]
# Wire ends under 10 DEF units, routed again at most twice. Nets that keep one are
# listed: the release run's first try kept one on net3673 (the request queue's scan
# enable) through two reroutes, and flow/common/stream.py keeps such pieces in the GDS,
# where sign-off's LVS judges them.
if {[catch {reroute_stub_wires [file join $report_dir eco.stubs.def] 2 $eco_route_end_iteration} rerouted]} {
  puts "ECO: $rerouted"
  set rerouted 1
}
if {$repaired || $rerouted} {
  require_supplies_connected
  save_stage eco
  extract_stage eco
} elseif {$split} {
  error "ECO: clock buffers placed, but no timing round routed them"
} else {
  # Unchanged database, so the routed stage's parasitics stand
  save_stage eco
  file copy -force [stage_file route spef] [stage_file eco spef]
}

report_stage eco
report_clock_tree eco
