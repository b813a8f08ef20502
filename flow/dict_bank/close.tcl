# Bank closing ECO on the routed database: delay buffers where sign-off's per-corner
# timing finds hold under the target (see flow/common/close.tcl)
source flow/common/flow.tcl
source flow/common/route.tcl
source flow/common/eco_route.tcl
source flow/common/close.tcl

# Hold under 4 ps at any corner, as sign-off times it, gets delay buffers (BUFx2, at
# most three an endpoint) while the endpoint keeps 10 ps of sign-off setup slack. The
# target covers the few ps by which this session's estimate of its own new nets can
# differ from the final extraction: bank run 9's scan_in[0] endpoint, at -2.2 ps, took
# two buffers on a trial and read +5.9 ps on the new extraction. A setup miss there
# gets cell sizing with a 3 ps margin.
close_stage {{SS func} {TT func} {FF func} {TT scan_shift} {FF scan_shift}} 4 10 BUFx2_ASAP7_75t_R 3 3 \
  $eco_route_end_iteration
