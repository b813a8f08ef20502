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

# Clock tree
# The table macros are clocked ahead of the registers, which gives the read and compare
# path more time and covers the macros' 50 ps input hold. The lead costs the paths into
# the macros (address, write data) the same amount.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set macro_leaf_buffer BUFx4_ASAP7_75t_L
set clock_wire_layer M5
set macro_clock_lead 80
set hold_margin 5

# Detailed route
# Fill goes in after the router, as in the stock flow. With the fill placed first, the
# first pass took 33 minutes and left 7,741 markers, and the second pass was at 10%
# after an hour. From the same global route without the fill, the first pass left
# 8,019 markers in 30 minutes, the second 1,088 in 41 and the third 817 in 25 (route
# run 3 in the run records). The route stage stops after four passes. The ECO's router
# takes four as well: after three, an ECO trial left 245 markers where the route
# stage had left 37, since its first pass reroutes the whole bank.
set route_end_iteration 3
set eco_route_end_iteration 3
