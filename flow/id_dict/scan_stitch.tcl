# The top's two chains, stitched by placement. The lower half of the strip's flops
# form chain 0 and the upper half chain 1. Each chain runs east along the lower half
# of its band and back west along the upper half, so that it starts and ends near its
# ports on the west edge.
#
# Flops behind one clock gate stay together in a chain, ordered by where their group
# lies along the chain. A shift from a gated branch to a free one sees the skew of
# the two branches, and each such step costs hold buffers.

proc stitch_top_chains {} {
  set items {}
  foreach inst [scan_flops] {
    lappend items [list {*}[inst_centre $inst] $inst]
  }
  set items [lsort -real -index 1 $items]
  set count [llength $items]
  set chain_count [llength $::scan_chains]
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set channel [open [file join $::build_dir scan_chains.txt] w]

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $items [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
    set half [expr {[llength $band] / 2}]

    # Distance along the chain: east on the lower half, back west on the upper half
    set groups [dict create]
    set index 0
    foreach item $band {
      lassign $item x y inst
      set along [expr {$index < $half ? $x : 2 * $width - $x}]
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $along $inst]
      incr index
    }
    set ranked {}
    dict for {clock members} $groups {
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
      lappend ranked [list $mean [lsort -real -index 0 $members]]
    }
    set order {}
    foreach group [lsort -real -index 0 $ranked] {
      lappend order {*}[lmap member [lindex $group 1] { lindex $member 1 }]
    }

    lassign [lindex $::scan_chains $chain] scan_in scan_out
    set previous [chain_input_net $scan_in]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      puts $channel "$scan_in [$inst getName]"
    }
    connect_scan_output $scan_out $previous
    lappend lengths [llength $order]
    puts "Scan: chain $scan_in -> $scan_out, [llength $order] flops in [dict size $groups] clock groups"
  }
  close $channel

  # The resizer can leave a chain port's name on a functional net after the port has
  # moved off it, and a written netlist then shows that net as the port too.
  foreach chain $::scan_chains {
    set name [lindex $chain 1]
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && $net ne [[[ord::get_db_block] findBTerm $name] getNet]} {
      $net rename "[string map {[ _ ] {}} $name]_core"
      puts "Scan: net $name renamed, it no longer drives the port"
    }
  }
  return $lengths
}

# After the tree, each flop's clock net is its leaf, and the same stitch then keeps
# the flops of one leaf together. Buffers that fed only the old scan inputs go.
proc restitch_top_chains {} {
  set old_nets {}
  foreach inst [scan_flops] {
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net ne "NULL"} {
      $scan_input disconnect
      lappend old_nets $net
    }
  }
  set removed 0
  foreach net [lsort -unique $old_nets] {
    incr removed [remove_shift_buffers $net]
  }
  puts "Scan: $removed buffers of the old chains removed"
  return [stitch_top_chains]
}

# A port buffer stays, and so does every cell that is not a buffer.
proc remove_shift_buffers {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  if {$input ne "NULL" && [llength [$input getBTerms]]} {
    return 0
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set removed 1
  if {$input ne "NULL"} {
    incr removed [remove_shift_buffers $input]
  }
  return $removed
}
