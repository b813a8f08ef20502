# Router markers that the closing ECO left (Design review F37)

# Nets named by the markers of a router report, and each marker's middle (um)
proc route_markers {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  foreach {all sources x0 y0 x1 y1} [regexp -all -inline -line \
      {^\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set names {}
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
    lappend markers [list $names [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  return $markers
}

# Where a marker's net ends on a macro, the signal nets on that macro's pins within
# this distance (um) of the marker are routed again with it. In top run 15 a marker
# between two register file outputs came back when its two nets alone were routed
# again, and went once the 42 nets of pins within 2 um were.
set marker_pin_reach 2.0

proc marker_nets {marker} {
  lassign $marker names x y
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute_markers: no net $name"
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach pin [$inst getITerms] {
        set other [$pin getNet]
        if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
          continue
        }
        set box [$pin getBBox]
        set pin_x [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]]
        set pin_y [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {hypot($pin_x - $x, $pin_y - $y) <= $::marker_pin_reach} {
          lappend nets $other
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# The nets of each marker lose their wires and are routed again from an incremental
# global route, at most twice. This runs in the final stage's session, which holds only
# the saved database: inside the ECO stage, markers were at times the session's own (F32).
proc reroute_markers {stage end_iteration} {
  set report [file join $::report_dir $stage.drc.rpt]
  for {set round 1} {$round <= 2 && [count_route_violations $report] > 0} {incr round} {
    set nets {}
    foreach marker [route_markers $report] {
      lappend nets {*}[marker_nets $marker]
    }
    set nets [lsort -unique $nets]
    if {![llength $nets]} {
      error "reroute_markers: the markers in $report name no net"
    }
    remove_fillers
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set report [file join $::report_dir final_$round.drc.rpt]
    detailed_route -output_drc $report -droute_end_iter $end_iteration -verbose 1
    require_routed
    refill
    puts "final: round $round routed [llength $nets] nets of router markers again, [count_route_violations $report] markers left"
  }
}

# Fill put back after a reroute. The placer's grid in this session still holds the fill
# that remove_fillers took out, and filler_placement alone then placed none, which the
# final stage's fill check caught. A detailed placement with every cell locked renews
# that grid and moves nothing; a cell that moved anyway, or no fill placed, fails.
proc refill {} {
  set block [ord::get_db_block]
  set locked {}
  set places {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      lappend places [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $locked place $places {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $place} {
      error "refill: detailed placement moved [$inst getName] from $place to [$inst getLocation]"
    }
  }
  set before [llength [fill_instances]]
  filler_placement [fill_cells]
  set placed [expr {[llength [fill_instances]] - $before}]
  if {$placed <= 0} {
    error "refill: filler_placement placed no fill"
  }
  connect_supplies
  require_legal_placement
  puts "refill: $placed fill cells placed"
}

proc fill_instances {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      lappend fill $inst
    }
  }
  return $fill
}
