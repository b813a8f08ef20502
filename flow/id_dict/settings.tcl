# Top level settings, by stage

# Design and libraries
set design id_dict
set vt_list {L R SL}
set corners {SS FF}
set power_net VDD
set ground_net VSS
set bank_power_net VDD_DICT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC*}

# The banks come in as the abstract of the bank flow, one view a corner
set bank_abstract build/dict_bank/abstract
if {[info exists ::env(BANK_ABSTRACT)]} {
  set bank_abstract $::env(BANK_ABSTRACT)
}
set macros {fakeregfile_64x64 dict_bank}
set macro_views [dict create dict_bank [dict create \
  lef $bank_abstract/dict_bank.lef \
  lib [dict create SS $bank_abstract/dict_bank_SS.lib TT $bank_abstract/dict_bank_TT.lib FF $bank_abstract/dict_bank_FF.lib]]]

# Synthesis
set synth_blackboxes {dict_bank}
set clock_period_ps 909

# Outline
# Four banks in a row along the north edge with 10 um channels, and the strip of top
# logic under them. The die follows the bank abstract's size.
set core_margin 1.08
set channel_width 10.0
set track_grid 0.048
set strip_height 49.95
set macro_orientations {R0 MY}

# Bucket buffers: a bank's two register files lie one bump pitch apart (a 31.64 um
# channel) near the bank's request pins, 8.1 um below the bank edge.
set buffer_drop 8.1

# Rows and taps
# Rows stop 1.08 um short of each register file, which leaves its M4 pins room for
# their vias. Rows narrower than 14 um are cut, since they would get no tap.
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_row_halo {1.08 0.54}
set row_min_width 14

# Ports: stream pins and the clock on the south edge on M5, the rest on the west edge on M4
set south_pin_pitch 0.96
set west_pin_pitch 1.44

# Scan: two chains of the top's own flops
set scan_enable scan_en
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}

# The bank chains reach scan_out[9:2], and scan_in[9:2] reach the banks, through an AND
# with scan_en, which sign-off holds low in function. With scan_en free in the flow
# those ports would get setup repair at the core clock.
set shift_only_outputs {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}
set shift_only_inputs {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layer M9

# Placement
# At a density of 0.60 the placer packed the top logic into x 170 to 310 um at 0.55 to
# 0.71 of each 10 um bin (the clock tree database of run 9's first attempt), around
# bank 2's register files, and left the strip west of 130 um and east of 330 um
# empty. Global route there needed 69 extra rounds against overflow, routed two
# clock nets 180 and 276 um out of their way, and in run 8 1,111 of sign-off's
# 1,128 routing markers lay in x 250 to 275 um. The target is now 0.50, and the placer
# is routability-driven, as in the bank.
set place_density 0.50
set hold_margin 10
set setup_margin 0

# Slew repair keeps a margin under the 320 ps limit, as a percentage (5% is 16 ps):
# run 9 ended with 9 pins over it after a repair to the limit itself.
set repair_slew_margin 5

# Routing repair. Hold is repaired to 8 ps at global route and to 6 ps in the ECO, so
# that a few ps are left after extraction.
set grt_hold_margin 8
set eco_hold_target 3
set eco_hold_margin 6

# The bank's outputs get more hold than sign-off asks for. The top SDCs derate the bank
# views 0.88 early (Design review F39), and read_constraints puts this derate in place of
# theirs in every stage that repairs hold (placement, clock tree, global route and the
# ECO). At 0.85 the hold repair aims about 3% of the views' clock-to-output arc (about
# 6 ps at FF) above sign-off on the paths that leave a bank, and on no others. Sign-off
# reads the SDCs alone, and so does the closing ECO when it finds the endpoints to mend.
set block_view_early_derate {dict_bank 0.85}
set port_buffer_cell BUFx4_ASAP7_75t_R

# Clock tree
# Clock wires are estimated on M5 (19 ohm/um), not at the platform's 51 ohm/um.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Register leaves whose registers form two groups more than 20 um apart are split in
# two. In run 9 the builder left 20 leaves with a register over 30 um from its buffer,
# and their registers came up to 50 ps late once routed. Tighter clustering in the
# builder (12 registers within 25 um) did not cure it on a trial.
set leaf_split_spread 20

# Clock gates in groups of at most 4 within 20 um. The builder clusters them as it does
# macros, and in run 9 it put up to four on one leaf within 361 um.
set gate_cluster_size 4
set gate_cluster_diameter 20
# Early gated branches get delay buffers after the tree is built. A BUFx4 adds about
# 26 ps at SS, so a branch gets one only while it is more than half that early, and no
# buffer leaves a branch further off than it found it.
set gate_delay_buffer BUFx4_ASAP7_75t_L
set gate_balance_tolerance 13.0

# No non-default rule on the tree, as in the bank: the route and ECO stages route one
# set of rules.
set clock_ndr none

# Bank trunk and balance. The bank pins are driven from a trunk of their own, and
# delay buffers at the early side's root line the banks' registers up with the top's
# at the slow corner.
set bank_trunk_buffer BUFx12_ASAP7_75t_L
set bank_clock_buffer BUFx12_ASAP7_75t_L
set pad_buffer BUFx4_ASAP7_75t_L
set balance_corner SS
set balance_tolerance 10.0

# Bucket buffers are clocked ahead of the registers (at the slow corner), which gives
# the macros' 50 ps input hold without chains of hold buffers.
set buffer_clock_lead 80.0
set buffer_clock_buffer BUFx12_ASAP7_75t_L

# Detailed route
# The fill goes in after the router, as in the bank. Top run 8 stopped after four
# passes at both stages, with 1,271 markers left by the route stage and 2,444 by the
# ECO's router, and sign-off found 1,128 routing markers, 69 shorts and 128 DRC
# markers where they lay. The count still fell at each pass (15,771, 4,237, 3,864,
# 1,271), and each pass took less time as the count fell (7.7 minutes for the
# fourth), so both stages now run up to sixteen passes; the router stops early when
# none is left.
set route_end_iteration 15
set eco_route_end_iteration 15
