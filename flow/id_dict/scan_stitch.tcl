# The top's two chains, stitched by placement. The lower half of the strip's flops
# form chain 0 and the upper half chain 1. Each chain runs east along the lower half
# of its band and back west along the upper half, so that it starts and ends near its
# ports on the west edge.

proc stitch_top_chains {} {
  set items {}
  foreach inst [scan_flops] {
    lappend items [list {*}[inst_centre $inst] $inst]
  }
  set items [lsort -real -index 1 $items]
  set count [llength $items]
  set chain_count [llength $::scan_chains]
  set channel [open [file join $::build_dir scan_chains.txt] w]

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $items [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -real -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 0 [lrange $band $half end]]]

    lassign [lindex $::scan_chains $chain] scan_in scan_out
    set previous [chain_input_net $scan_in]
    foreach item $order {
      set inst [lindex $item 2]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      puts $channel "$scan_in [$inst getName]"
    }
    connect_scan_output $scan_out $previous
    lappend lengths [llength $order]
    puts "Scan: chain $scan_in -> $scan_out, [llength $order] flops"
  }
  close $channel
  return $lengths
}
