# Bank clock tree, with the table macros clocked early, then setup and hold repair
source flow/common/flow.tcl
load_stage place
set_dont_use $dont_use
set block [ord::get_db_block]

# Registers only
# The tree builder would put the macros on a tree of their own, balanced to nothing in
# particular. They come off the clock here and go back on after the tree is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend macro_pins $pin
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr $clock_ndr \
  -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter

# Propagated clock and port budgets against the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Macro clock branch
# A buffer beside each macro's clock pin keeps the pin's 25 fF off the long wires, and
# a trunk buffer in the middle of the five drives them. The trunk hangs on the clock
# port or the inner node of the ungated tree that brings the macros closest to the
# register mean minus the lead. Nodes behind a clock gate are never used, since they
# stop with their enable.
proc inner_nodes {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set inner 1
    foreach load [[$out getNet] getITerms] {
      if {$load ne $out && [[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
        set inner 0
      }
    }
    if {$inner} {
      lappend nodes $out {*}[inner_nodes [$out getNet]]
    }
  }
  return $nodes
}

proc macro_clock_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set sta_pin [get_pins [[$pin getInst] getName]/clk]
    set times [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise 1]
    if {![dict exists $times clk SS]} {
      return ""
    }
    set total [expr {$total + [dict get $times clk SS]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc add_clock_buffer {name master x y output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  return $buffer
}

set trunk_net [odb::dbNet_create $block clk_macros]
$trunk_net setSigType CLOCK
set sum_x 0.0
set sum_y 0.0
set index 0
foreach pin $macro_pins {
  lassign [inst_centre [$pin getInst]] macro_x
  set box [$pin getBBox]
  set x [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {$x + ($x > $macro_x ? 0.5 : -1.5)}]
  set leaf_net [odb::dbNet_create $block clk_macro_$index]
  $leaf_net setSigType CLOCK
  $pin connect $leaf_net
  set leaf [add_clock_buffer clkbuf_macro_$index $macro_leaf_buffer $x $y $leaf_net]
  [$leaf findITerm A] connect $trunk_net
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr index
}
set trunk [add_clock_buffer clkbuf_macros $clock_root_buffer [expr {$sum_x / $index}] \
  [expr {$sum_y / $index}] $trunk_net]

# Feed buffer
# The trunk is fed by a buffer of its own beside the driver of the chosen node, so that
# the wire to the macro row does not load the balanced tree. Hung straight on
# clknet_0_clk, the trunk's 100 um of wire made the gated registers 6 to 15 ps later
# than the ungated ones at the clock tree stage (bank route run 12).
set feed_net [odb::dbNet_create $block clk_macro_feed]
$feed_net setSigType CLOCK
[$trunk findITerm A] connect $feed_net
set feed [add_clock_buffer clkbuf_macro_feed $clock_root_buffer 0 0 $feed_net]

proc move_beside_driver {inst net} {
  set block [ord::get_db_block]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [inst_centre [$iterm getInst]] x y
      $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
      return
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMax] + [$block micronsToDbu $::core_margin]}]
}

lassign [::clock_arrival::measure clk] clock_name sinks means
set target [expr {[dict get $means SS] - 1e-12 * $macro_clock_lead}]
set input [$feed findITerm A]
set root [[$block findBTerm clk] getNet]
set candidates [list $root]
foreach node [inner_nodes $root] {
  lappend candidates [$node getNet]
}
set best ""
set best_error 1e9
foreach net $candidates {
  move_beside_driver $feed $net
  $input connect $net
  estimate_parasitics -placement
  set arrival [macro_clock_arrival $macro_pins]
  $input disconnect
  if {$arrival eq ""} {
    continue
  }
  set error [expr {abs($arrival - $target)}]
  if {$error < $best_error} {
    set best $net
    set best_error $error
  }
}
if {$best eq ""} {
  error "no node of the clock tree can drive the macro branch"
}
move_beside_driver $feed $best
$input connect $best
detailed_placement
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name sinks means
puts [format "Macro clock: branch on net %s, registers at %.0f ps at SS" [$best getName] \
  [expr {1e12 * [dict get $means SS]}]]
foreach pin $macro_pins {
  puts [format "Macro clock: %s leads the registers by %.0f ps at SS" [[$pin getInst] getName] \
    [expr {1e12 * ([dict get $means SS] - [macro_clock_arrival [list $pin]])}]]
}

# Timing repair at both corners
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
detailed_placement

# Skew before mirroring, which the next session does
estimate_parasitics -placement
report_clock_skew > [file join $report_dir cts.skew.txt]
save_stage_mirrored cts
