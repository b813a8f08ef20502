# Top clock tree: register tree, bank trunk balanced to the banks' own latency,
# bucket buffers clocked ahead, then setup and hold repair
source flow/common/flow.tcl
source flow/id_dict/scan_stitch.tcl
source flow/id_dict/clock_balance.tcl
load_stage place

set_dont_use $dont_use
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]

# Macro clock pins off the tree. The tree builder would put the banks and register
# files on a macro tree of their own and pad the registers to the banks' Liberty
# insertion delay, which the placed view states but its arcs do not carry.
set bank_pins {}
set buffer_pins {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "dict_bank"} {
    lappend bank_pins $iterm
  } else {
    lappend buffer_pins $iterm
  }
}
foreach iterm [concat $bank_pins $buffer_pins] {
  $iterm disconnect
}
puts "Clock: [llength $bank_pins] bank and [llength $buffer_pins] register file clock pins off the tree"

# Register tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr $clock_ndr \
  -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter
split_wide_leaves $leaf_split_spread
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_gated_branches $balance_corner $gate_delay_buffer $gate_balance_tolerance

# Early leaves get delay buffers too, against the 98th percentile of the leaves' mean
# arrivals, with the gates' tolerance. In run 10's first tree the registers spread
# 76 ps at SS, the leaves at the strip's west end latest.
set leaf_balance_percentile 98
balance_leaves $balance_corner $gate_delay_buffer $gate_balance_tolerance $leaf_balance_percentile
set register_roots [$port_net getITerms]

# Bank trunk: a root buffer at the port, a centre buffer under the middle of the bank
# row, one branch buffer between each pair of banks, and a driver under each bank
# clock pin. The centre buffer splits the 300 um from the port to the branches, which
# would otherwise be one wire-dominated stage, whose delay tracks the corners less
# than the buffers of the register tree do.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + [$block micronsToDbu 2.0]}]
set trunk_root [clock_buffer clkbuf_bank_root $bank_trunk_buffer $port_x $port_y]
[$trunk_root findITerm A] connect $port_net
set root_net [clock_net clk_bank_root]
[$trunk_root findITerm Y] connect $root_net

set bank_pins [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $bank_pins]
set row_drop [$block micronsToDbu 1.5]
set centre_x [expr {([[[lindex $bank_pins 0] getBBox] xMin] + [[[lindex $bank_pins end] getBBox] xMax]) / 2}]
set centre_y [expr {[[[lindex $bank_pins 0] getBBox] yMin] - 2 * $row_drop}]
set centre [clock_buffer clkbuf_bank_centre $bank_trunk_buffer $centre_x $centre_y]
[$centre findITerm A] connect $root_net
set trunk_net [clock_net clk_bank_trunk]
[$centre findITerm Y] connect $trunk_net
set index 0
foreach {west east} $bank_pins {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set branch_x [expr {([$west_box xMin] + [$east_box xMax]) / 2}]
  set branch_y [expr {[$west_box yMin] - $row_drop}]
  set branch [clock_buffer clkbuf_bank_branch_$index $bank_trunk_buffer $branch_x $branch_y]
  [$branch findITerm A] connect $trunk_net
  set branch_net [clock_net clk_bank_branch_$index]
  [$branch findITerm Y] connect $branch_net
  foreach pin [list $west $east] {
    set box [$pin getBBox]
    set name [[$pin getInst] getName]
    set driver [clock_buffer clkbuf_$name $bank_clock_buffer [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {[$box yMin] - $row_drop}]]
    [$driver findITerm A] connect $branch_net
    set leaf [clock_net clk_$name]
    [$driver findITerm Y] connect $leaf
    $pin connect $leaf
  }
  incr index
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance. A bank's own registers see the clock its view's latency after the pin, so
# the bank pins must lead the top's registers by that much. Whichever side is early
# gets delay buffers at its root, next to the port.
set bank_latency [bank_register_latency $balance_corner]

# The balance aims the banks' registers this far after the top's. From the balance to
# the routed database the top's registers moved 13.6 ps later at SS in top run 15
# (4.6 ps in the rest of this stage, 9.0 ps with routed wires) while the bank pins
# stayed, and the banks' registers ended 18.8 ps early.
set balance_aim 13.6
balance_bank_trunk $port_net $register_roots [bank_clock_pins] \
  $trunk_root $bank_latency $balance_corner $pad_buffer $balance_tolerance $balance_aim

# Register files ahead of the registers, from their own drivers
drive_register_files $buffer_pins $port_net $buffer_clock_lead $balance_corner $buffer_clock_buffer 30.0

# Scan chains again, now that each flop's leaf is known: flops of one leaf stay
# together, so a shift step crosses between leaves only at the ends of each group.
restitch_top_chains

detailed_placement
estimate_parasitics -placement
report_clock_balance cts_tree [bank_clock_pins]

# Port budgets count from the built tree, so the SDC is read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
detailed_placement

# Clock reports before mirroring, which the next session does
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_balance cts [bank_clock_pins]
save_stage_mirrored cts
