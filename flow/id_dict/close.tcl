# Top closing ECO on the routed database: delay buffers where sign-off's per-corner
# timing finds hold under the target, and cell sizing where it finds a setup miss (see
# flow/common/close.tcl)
source flow/common/flow.tcl
source flow/common/route.tcl
source flow/common/eco_route.tcl
source flow/common/close.tcl

# Hold under 4 ps at any corner, as sign-off times it, gets delay buffers (BUFx2, at
# most three an endpoint) while the endpoint keeps 10 ps of sign-off setup slack. On
# top run 11 sign-off found 7 input-slice endpoints from s_axis_tdata between -5.6
# and -1.0 ps of hold at FF, each with 40 to 120 ps of setup slack at SS: the ECO had
# delayed their clock leaves for setup, and its hold repair counted the input budget
# from a register some ps off the fast corner's mean. Setup under 0 ps gets cell
# sizing with a 3 ps margin (run 11: -1.0 ps on one register path).
close_stage {{SS func} {TT func} {FF func} {TT scan_shift} {FF scan_shift}} 4 10 BUFx2_ASAP7_75t_R 3 3 \
  $eco_route_end_iteration
