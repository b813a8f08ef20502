# Top closing ECO on the routed database: delay buffers where sign-off's per-corner
# timing finds hold under the target, and flavor swaps and clock delays where it finds
# a setup miss (see close_level in flow/common/close.tcl)
source flow/common/flow.tcl
source flow/common/route.tcl
source flow/common/eco_route.tcl
source flow/common/close.tcl

# On top run 11 sign-off found 7 input-slice endpoints from s_axis_tdata between -5.6
# and -1.0 ps of hold at FF, each with 40 to 120 ps of setup slack at SS: the ECO had
# delayed their clock leaves for setup, and its hold repair counted the input budget
# from a register some ps off the fast corner's mean. Setup missed by 1.0 ps on one
# register path there.
close_level
