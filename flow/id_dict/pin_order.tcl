#!/usr/bin/env tclsh
# Writes pin_order.txt, the id_dict pin order for the DMA neighbour

set out [open [file join [file dirname [info script]] pin_order.txt] w]
puts $out "# id_dict pin order, written by flow/id_dict/pin_order.tcl"
puts $out "# South edge west to east, then west edge south to north"

# Stream data, lane 0 then lane 1, input and output bits paired. The clock enters
# between the lanes, in the middle of the south edge, which keeps the tree short to
# both ends of the strip and to the bank clock pins.
for {set i 0} {$i < 128} {incr i} {
  if {$i == 64} {
    puts $out "south clk"
  }
  puts $out "south s_axis_tdata\[$i\]"
  puts $out "south m_axis_tdata\[$i\]"
}

# Stream control
foreach name {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser} {
  puts $out "south $name"
}
for {set i 0} {$i < 16} {incr i} {
  puts $out "south m_axis_tkeep\[$i\]"
}

# Power controller, reset and scan
foreach name {pwr_iso_en pwr_dict_ready pwr_dict_idle rst_n scan_en} {
  puts $out "west $name"
}
for {set i 0} {$i < 10} {incr i} {
  puts $out "west scan_in\[$i\]"
  puts $out "west scan_out\[$i\]"
}
close $out
