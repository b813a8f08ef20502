# Scan flops and chains by odb. OpenROAD's scan_replace crashes on this kit, and its
# stitcher adds no lockup latch and mixes clock edges, so both steps are done here.

proc bterm_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

# DFFHQNx<n> becomes SDFHx<n> of the same Vt, under the same name. Both have QN only,
# so the function is unchanged, and SE goes to the scan enable port. The instance is
# made anew because odb swaps only masters with the same pins.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [bterm_net $::scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "Scan: $swapped flops swapped to SDFH"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set block [ord::get_db_block]
  return [list [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bterm_centre {name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Splits a list of {x y inst} into parts of equal count along x.
proc split_by_x {items parts} {
  set items [lsort -real -index 0 $items]
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

# Chains split the flops into equal vertical bands, one a chain, and run up and down
# columns in each band. An even number of columns brings each chain back to the edge
# where it started, near its ports.
proc stitch_scan_chains {{column_width 8.0}} {
  set items {}
  foreach inst [scan_flops] {
    lappend items [list {*}[inst_centre $inst] $inst]
  }
  set chain_count [llength $::scan_chains]
  set bands [split_by_x $items $chain_count]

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

    set order {}
    set index 0
    foreach column [split_by_x $band $columns] {
      set column [lsort -real -index 1 $column]
      set descending [expr {($index % 2 == 1) == $upward}]
      if {$descending} {
        set column [lreverse $column]
      }
      lappend order {*}[lmap item $column { lindex $item 2 }]
      incr index
    }

    set previous [chain_input_net $scan_in]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    connect_scan_output $scan_out $previous
    lappend lengths [llength $order]
    puts "Scan: chain $scan_in -> $scan_out, [llength $order] flops in $columns columns"
  }
  return $lengths
}

# A port buffer, where buffer_ports has put one, stays between the chain and its port.
proc port_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    return NULL
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    return $inst
  }
  return NULL
}

proc chain_input_net {name} {
  set net [bterm_net $name]
  set buffer [port_buffer $net]
  if {$buffer ne "NULL" && [[$buffer findITerm A] getNet] eq $net} {
    return [output_net $buffer Y]
  }
  return $net
}

# The RTL ties each scan output low. The chain's last QN takes over the port (or its
# buffer), and the tie cell that drove it is removed.
proc connect_scan_output {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    set buffer [port_buffer $port_net]
    if {$buffer ne "NULL" && [[$buffer findITerm Y] getNet] eq $port_net} {
      set input [$buffer findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      if {$old ne "NULL"} {
        remove_dead_drivers $old
      }
      return
    }
    $bterm disconnect
    remove_dead_drivers $port_net
  }
  $bterm connect $net
}

proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    return
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}
