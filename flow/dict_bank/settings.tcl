# Bank partition settings, by stage

# Design and libraries
set design dict_bank
set vt_list {L R SL}
set corners {SS FF}
set macros {fakeram_256x128}
set macro_views {}

# The bank's supply is VDD_DICT here too, as in the top and its UPF. A bank pin called
# VDD would match the top's rule for its always-on cells and could be tied to VDD.
set power_net VDD_DICT
set ground_net VSS
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC*}

# Synthesis
set synth_blackboxes {}
set clock_period_ps 909

# Outline
# The width is set by the macro row: four key macros of 16.72 um, two channels and the
# core inset. The channel is 20.911 um, not 20.9, so that the core is a whole number of
# 0.054 um sites.
# The height is sized from synthesis. A run at 13,959 cells came to 10,234 um2 after
# the clock tree (macros, taps, scan flops, repair and hold buffers included), which is
# 53% of a core 177.6 um tall. The east column (K3 over the ID macro) needs 168 um. The
# die height is 1.08 um above a multiple of 2.16 um, which puts the macros' M4 pins on
# their tracks while the macros stay flush with the core's top edge.
set core_margin 1.08
set macro_width 16.72
set macro_height 84.0
set channel_width 20.911
set die_width [expr {2 * $core_margin + 4 * $macro_width + 2 * $channel_width}]
set die_height 180.36

# Macros, found by their instance names
set key_macro_pattern {^u_key_sram([0-3])\.}
set valid_macro_pattern {^u_id_sram\.}
set macro_orientations {R0 MY}

# The ID macro stands 2.16 um (8 rows, 45 M4 pitches) below K3. Abutted, K3's lowest
# pin (rd_out[0], 48 nm above its edge) lay inside the M4 spacing of the ID macro's
# obstruction, and no route to it was clean (bank run 6, one marker after sixteen
# passes and again after two reroutes of the net).
set macro_stack_gap 2.16

# Rows and taps
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_row_halo 0

# Ports on the south edge, west to east
set pin_layer M5
set pin_groups {
  west {req_key req_tag req_row req_rewrite req_valid req_credit}
  centre {clk rst_n}
  east {rsp_valid rsp_tag rsp_local_id rsp_miss rsp_credit ctl_clear sts_count sts_busy sts_overflow sts_late scan_en scan_in scan_out}
}
set pin_spans [dict create \
  west [list 4.0 [expr {$die_width / 2 - 3.0}]] \
  centre [list [expr {$die_width / 2 - 0.5}] [expr {$die_width / 2 + 0.5}]] \
  east [list [expr {$die_width / 2 + 3.0}] [expr {$die_width - 4.0}]]]

# Scan
set scan_enable scan_en
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}

# Routing
set signal_layers {M2 M5}
set clock_layers {M4 M5}
set supply_pin_layer M6

# Placement
# Cells cover about a quarter of the free core, so the placer's target density sets
# how tightly they crowd. At 0.60 the compare logic packed into one dense block
# beside K1 and K2 and the router stalled there; 0.45 spreads it further.
set place_density 0.45
set setup_margin 0

# Repair at global route
# On bank run 5 the route stage's worst path (probe_key[18] to rsp_local_id[6]) went
# from +2.1 ps at global route to -23.8 ps, 19 ps of it in data delay and 5 ps in
# skew, and the ECO ended at -9.0 ps. Setup is repaired here with a 25 ps margin for
# that loss. The slew margin is a percentage of the 320 ps limit (5% is 16 ps), since
# 4 pins ended over the limit after the ECO of run 5.
set grt_setup_margin 25
set repair_slew_margin 5

# Clock tree
# The table macros are clocked ahead of the registers, which gives the read and compare
# path more time and covers the macros' 50 ps input hold. The lead costs the paths into
# the macros (address, write data) the same amount.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# A BUFx4 takes about 88 ps into a macro's 25 fF clock pin at SS, which leaves too
# little lead once the trunk has its own feed buffer, so the macro leaves are BUFx12f.
set macro_leaf_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set macro_clock_lead 80
set hold_margin 5

# The tree builder clusters the clock gates (44 of them, the sinks of the root tree
# besides the ungated registers) as it does macros: on run 5 in groups of up to 4
# within 168 um. One leaf buffer drove four gates across 55 by 50 um, and once routed
# its far gates (u_row_compare.g_key_word[1], u_stash.g_entry[5]) came 80 and 30 ps
# late, with 267 ps of slew at the gate. Groups of up to 4 within 20 um keep each
# gate beside its leaf buffer.
set gate_cluster_size 4
set gate_cluster_diameter 20

# No non-default rule on the tree. With the builder's rule on 98 of its nets the ECO's
# router left 235 markers on a trial (route 4), mostly M2 spacing of the rule's nets
# to the rails; with the rules cleared before the ECO, it left none of its own. The
# route and ECO stages now route one set of rules. Sign-off makes no crosstalk
# analysis, so the rule's spacing bought nothing that is checked.
set clock_ndr none

# Detailed route
# Fill goes in after the router, as in the stock flow. With the fill placed first, the
# first pass took 33 minutes and left 7,741 markers, and the second pass was at 10%
# after an hour. From the same global route without the fill, the first pass left
# 8,019 markers in 30 minutes, the second 1,088 in 41 and the third 817 in 25 (route
# run 3 in the run records). Four passes left 44 markers on run 5; a trial of sixteen
# took the route stage to 4. The ECO's router gets sixteen as well, since its first
# pass reroutes the whole bank.
set route_end_iteration 15
set eco_route_end_iteration 15
