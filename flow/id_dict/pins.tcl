# Ports in the written order: stream pins and the clock on the south edge, the rest
# on the west edge beside the strip

set order_file [open flow/id_dict/pin_order.txt]
set south {}
set west {}
foreach line [split [read $order_file] \n] {
  if {[regexp {^(south|west)\s+(\S+)$} $line -> edge name]} {
    lappend $edge $name
  }
}
close $order_file

set ports [llength [$block getBTerms]]
if {[llength $south] + [llength $west] != $ports} {
  error "the pin order names [expr {[llength $south] + [llength $west]}] pins, the netlist has $ports"
}

# South edge, M5, centred on the die
set x [expr {$die_width / 2 - $south_pin_pitch * ([llength $south] - 1) / 2}]
set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} \
    -force_to_die_boundary -placed_status
  set x [expr {$x + $south_pin_pitch}]
}

# West edge, M4, centred on the strip
set y [expr {$strip_top / 2 - $west_pin_pitch * ([llength $west] - 1) / 2}]
set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0.096 $y] -pin_size {0.192 0.024} \
    -force_to_die_boundary -placed_status
  set y [expr {$y + $west_pin_pitch}]
}
