# Routing, extraction and clock reports shared by the routed stages of both levels

proc set_route_layers {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Fill of every Vt, since a gap takes fill of its neighbours' implant
proc fill_cells {} {
  set masters {}
  foreach vt $::vt_list {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${name}_ASAP7_75t_$vt
    }
  }
  return $masters
}

# Parasitics from the platform's extraction rules, written as the stage's SPEF. Each
# corner reads the file on its own, as sign-off does: read once for all corners, the
# fast corner's hold has been seen a few ps off.
proc extract_stage {stage} {
  set spef [stage_file $stage spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_stage_parasitics $stage
  return $spef
}

proc read_stage_parasitics {stage} {
  set spef [stage_file $stage spef]
  if {![file exists $spef]} {
    error "no parasitics for stage $stage ($spef)"
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Router markers, one "violation type" line each in the report
proc count_route_violations {report} {
  if {![file exists $report]} {
    error "detailed route wrote no violation report ($report)"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Clock nets whose global route spans more than the box of their pins by the margin
# (um), each reported
proc clock_detours {margin} {
  set block [ord::get_db_block]
  set limit [$block micronsToDbu $margin]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![llength [$net getGuides]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set pins [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set xs {}
    set ys {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set route [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$route > $pins + $limit} {
      puts [format "Clock: %s spans %.1f um of route for %.1f um of pins" [$net getName] \
        [$block dbuToMicrons $route] [$block dbuToMicrons $pins]]
      lappend nets $net
    }
  }
  return $nets
}

proc require_routed {} {
  set open_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      puts "net [$net getName] has no wire"
      incr open_nets
    }
  }
  if {$open_nets} {
    error "$open_nets nets are not routed"
  }
}

# Clock figures: insertion delay and spread over the registers, and each macro's lead
# on the registers' mean, a line each corner.
proc report_clock_tree {stage} {
  lassign [::clock_arrival::measure clk] clock_name sinks means
  set lines {}
  foreach corner $::corners {
    set times {}
    dict for {pin corners} $sinks {
      lappend times [dict get $corners $corner]
    }
    set mean [dict get $means $corner]
    lappend lines [format "%s %s: %d registers, insertion %.1f ps (min %.1f, max %.1f), skew %.1f ps" \
      $stage $corner [llength $times] [expr {1e12 * $mean}] \
      [expr {1e12 * [tcl::mathfunc::min {*}$times]}] [expr {1e12 * [tcl::mathfunc::max {*}$times]}] \
      [expr {1e12 * ([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set pin [get_pins [$inst getName]/clk]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      lappend lines [format "%s %s: macro %s clock %.1f ps, %.1f ps ahead of the registers" \
        $stage $corner [$inst getName] [expr {1e12 * [dict get $arrival clk $corner]}] \
        [expr {1e12 * ($mean - [dict get $arrival clk $corner])}]]
    }
  }
  set channel [open [file join $::report_dir $stage.clock.txt] w]
  foreach line $lines {
    puts "Clock $line"
    puts $channel $line
  }
  close $channel
}

# Worst slack a corner, in ps
proc worst_slack {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

# Masters without logic (taps, fill, decap), which a netlist leaves out
proc physical_only_masters {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $names} {
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match FILLER* $name] || [string match DECAP* $name]} {
      lappend names $name
    }
  }
  return $names
}

# ECO rounds: a snapshot of every instance (master, place, orientation) and every
# net's pins
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set snapshot net [$net getName] [lsort $pins]
  }
  return $snapshot
}

# Nets whose pins changed, moved or are new. Their old wires go, and the incremental
# global route and the router rebuild them.
proc changed_nets {snapshot} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
      set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $snapshot inst [$inst getName]] || [dict get $snapshot inst [$inst getName]] ne $place} {
        set moved 1
      }
    }
    if {$moved || ![dict exists $snapshot net $name] || [dict get $snapshot net $name] ne [lsort $pins]} {
      lappend changed $net
    }
  }
  return $changed
}

# A port whose net meets logic with no buffer between, such as the scan ports that the
# chain stitch joined to their first and last flops after buffer_ports had run
proc bare_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      lappend ports $bterm
      continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      lappend ports $bterm
    }
  }
  return $ports
}

# New and resized cells legalized with every other cell locked, then the nets whose
# pins changed or moved routed, and fill put back, for changes made after a snapshot
# taken before remove_fillers and global_route -start_incremental. The ECO round below
# and the closing ECO (flow/common/close.tcl) end with it; TAG names their reports.
proc route_changes {before end_iteration tag} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before inst $name] &&
        [lindex [dict get $before inst $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets [changed_nets $before]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$tag: [llength $nets] nets routed again"
  global_route -end_incremental -congestion_report_file [file join $::report_dir $tag.congestion.rpt]
  require_legal_placement
  set drc_report [file join $::report_dir $tag.drc.rpt]
  detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
  require_routed
  filler_placement [fill_cells]
  connect_supplies
  require_legal_placement
  puts "$tag: [count_route_violations $drc_report] router markers left in $drc_report"
}

# One ECO round on the routed database: port buffers, slew, setup and hold repair,
# then legalization of the new and resized cells alone and routing of the nets that
# changed, with fill after the router. It runs only where the database misses setup,
# keeps less hold than hold_target, has a bare port or a slew or capacitance miss, and
# returns whether it changed anything.
proc eco_round {hold_target hold_margin port_buffer end_iteration} {
  set misses {}
  foreach corner $::corners {
    set setup [worst_slack $corner max]
    set hold [worst_slack $corner min]
    puts [format "ECO: %s routed setup %.1f ps, hold %.1f ps" $corner $setup $hold]
    if {$setup < 0 || $hold < $hold_target} {
      lappend misses $corner
    }
  }
  set bare [bare_ports]
  if {[llength $bare]} {
    lappend misses ports
  }
  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    lappend misses slew
  }
  if {![llength $misses]} {
    puts "ECO: none needed"
    return 0
  }

  puts "ECO: repair for [join $misses {, }]"
  set before [placement_snapshot]
  remove_fillers
  global_route -start_incremental
  foreach bterm $bare {
    set name [$bterm getName]
    set net [$bterm getNet]
    set buffer port_buffer_[regsub -all {[][]} $name _]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name $buffer
    } else {
      # A driver far from its output port gets the buffer midway: at the port, it left
      # the whole wire on the driver (bank run 8: scan_out[0], 160 um from its flop,
      # 351 ps of slew at the buffer)
      set location {}
      set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
      if {[llength $drivers] == 1} {
        set box [[[lindex $drivers 0] getInst] getBBox]
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set block [ord::get_db_block]
        if {[$block dbuToMicrons [expr {abs($dx - $px) + abs($dy - $py)}]] > $::port_buffer_midway_um} {
          set location [list -location [list [$block dbuToMicrons [expr {($dx + $px) / 2}]] \
            [$block dbuToMicrons [expr {($dy + $py) / 2}]]]]
        }
      }
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -load_pins [get_ports $name] \
        -buffer_name $buffer {*}$location
    }
    puts "ECO: buffer at port $name"
  }
  # Nets that the routed parasitics find slow, before repair_design, which sees only
  # estimates (flow/common/detour_buffers.tcl)
  if {[info exists ::detour_buffer_cell]} {
    buffer_detoured_nets $::detour_slew_threshold $::detour_buffer_cell
  }
  repair_design -slew_margin $::repair_slew_margin
  repair_timing -setup -hold -setup_margin 0 -hold_margin $hold_margin

  route_changes $before $end_iteration eco
  return 1
}
