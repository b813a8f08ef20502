# Scan enable held by case analysis on the pins that its buffer tree reaches, and not on
# the port. The clock gates' SE pins are left out: OpenSTA passes no rising clock edge
# through an ICG whose SE is held at 1, which leaves every register behind it unclocked.
proc hold_scan_enable {port value} {
  get_ports $port
  set nets [get_nets $port]
  set leaves {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } elseif {[string match INV* $master]} {
        error "hold_scan_enable: $port reaches an inverter ([get_full_name $cell])"
      } elseif {![string match ICG* $master]} {
        lappend leaves $pin
      }
    }
  }
  if {![llength $leaves]} {
    error "hold_scan_enable: $port reaches no pin"
  }
  set_case_analysis $value $leaves
}
