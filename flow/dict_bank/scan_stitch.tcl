# Bank scan chains: serpentine by columns, with the flops of each clock gate kept together
#
# Each band of flops runs up and down columns from its ports, as stitch_scan_chains
# does. Flops behind one clock gate then stay together in that order, and the groups
# follow each other by their mean place along the serpentine. A shift from one gated
# branch to another sees the skew between the two branches, and in the first routed
# trial nearly every such step took a hold buffer (about 3,700 in 4,779 flops).

proc stitch_bank_chains {{column_width 8.0}} {
  set items {}
  foreach inst [scan_flops] {
    lappend items [list {*}[inst_centre $inst] $inst]
  }
  set bands [split_by_x $items [llength $::scan_chains]]

  # Bands west to east, matched to their ports west to east
  set ports {}
  foreach chain $::scan_chains {
    lappend ports [list [lindex [bterm_centre [lindex $chain 0]] 0] $chain]
  }
  set ports [lsort -real -index 0 $ports]

  set lengths {}
  foreach band $bands port $ports {
    lassign [lindex $port 1] scan_in scan_out
    set start_y [lindex [bterm_centre $scan_in] 1]
    set xs [lmap item $band { lindex $item 0 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set columns [expr {max(2, 2 * int(ceil($width / $column_width / 2.0)))}]
    set ys [lmap item $band { lindex $item 1 }]
    set upward [expr {$start_y < [tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # Place along the serpentine, grouped by clock net
    set groups [dict create]
    set position 0
    set index 0
    foreach column [split_by_x $band $columns] {
      set column [lsort -real -index 1 $column]
      if {($index % 2 == 1) == $upward} {
        set column [lreverse $column]
      }
      foreach item $column {
        set inst [lindex $item 2]
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
        incr position
      }
      incr index
    }
    set ranked {}
    dict for {clock members} $groups {
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
      lappend ranked [list $mean [lmap member $members { lindex $member 1 }]]
    }

    set previous [chain_input_net $scan_in]
    set count 0
    foreach group [lsort -real -index 0 $ranked] {
      foreach inst [lindex $group 1] {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        incr count
      }
    }
    connect_scan_output $scan_out $previous
    lappend lengths $count
    puts "Scan: chain $scan_in -> $scan_out, $count flops in $columns columns, [dict size $groups] clock groups"
  }
  return $lengths
}
