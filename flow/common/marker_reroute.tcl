# Router markers left after an ECO's detailed route: the nets that they name lose their
# wires and are routed again inside an incremental global route, at most twice. Source
# after flow/common/eco_route.tcl, whose detailed_route (with its access point retry)
# this wraps, and after flow/common/route.tcl (count_route_violations).
#
# Top run 13's ECO stalled at 674 markers (350 shorts) for twelve router passes in the
# result merge, after two DRT-1231 stops; the route stage before it had ended with none.
rename detailed_route route_with_access_retry

# Nets that the router's marker report names (its srcs lines), supply nets left out
proc marker_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set block [ord::get_db_block]
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "ECO: the marker report names net $name, which is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# Only a call with -output_drc has a report to read; any other runs once
proc detailed_route {args} {
  route_with_access_retry {*}$args
  set index [lsearch -exact $args -output_drc]
  if {$index < 0} {
    return
  }
  set report [lindex $args [expr {$index + 1}]]
  for {set round 1} {$round <= 2} {incr round} {
    set markers [count_route_violations $report]
    if {$markers == 0} {
      return
    }
    set nets [marker_nets $report]
    puts "ECO: $markers router markers; round $round routes their [llength $nets] nets again"
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    route_with_access_retry {*}$args
  }
}
