# Bank closing ECO on the routed database: delay buffers where sign-off's per-corner
# timing finds hold under the target (see close_level in flow/common/close.tcl)
source flow/common/flow.tcl
source flow/common/route.tcl
source flow/common/eco_route.tcl
source flow/common/close.tcl

# Bank run 9's scan_in[0] endpoint, at -2.2 ps of sign-off hold at FF, took two
# buffers on a trial and read +5.9 ps on the new extraction.
close_level
