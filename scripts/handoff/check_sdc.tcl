# Hand-off SDC of one level and mode read back by OpenSTA and compared with the project's SDC
source scripts/handoff/timing.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set folder $::env(HANDOFF_DIR)
set sdc $::env(SDC)
set reference $::env(REFERENCE)
set table $::env(TABLE)
set tolerance 0.05

proc finish {verdict detail} {
  puts "$verdict handoff sdc $::level $::mode: $detail"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc first {lines} {
  set count [llength $lines]
  return "[lindex $lines 0][expr {$count > 1 ? " (and [expr {$count - 1}] more)" : ""}]"
}

proc picoseconds {value} {
  if {$value eq "none"} {
    return $value
  }
  return [format "%.2f ps" $value]
}

set problems {}
if {[catch {
  # Inputs
  set netlist $folder/$level.v
  set bank_liberty $folder/dict_bank_%.lib
  if {$level eq "dict_bank"} {
    set parasitics [lmap corner $corners {list $corner $folder/dict_bank_$corner.spef}]
  } else {
    set parasitics [lmap corner $corners {list $corner $folder/id_dict.spef}]
  }
  set inputs [list $netlist $sdc $reference {*}[lmap entry $parasitics {lindex $entry 1}]]
  if {"dict_bank" in $macros} {
    lappend inputs {*}[lmap corner $corners {string map [list % $corner] $bank_liberty}]
  }
  foreach path $inputs {
    if {![file isfile $path] || [file size $path] == 0} {
      finish FAIL "$path is missing or empty"
    }
  }

  # The integrator has no file of this machine's sign-off install
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*source\s.*$|/opt/signoff} $text line]} {
    lappend problems "the SDC reads another file ($line)"
  }

  # Views
  read_liberty_views $bank_liberty
  lassign [capture {
    read_verilog $netlist
    link_design $level
    foreach entry $parasitics {
      read_spef -corner {*}$entry
    }
  }] status output
  if {$status || [llength [warning_lines $output]]} {
    finish FAIL "views: [first [warning_lines $output]]"
  }

  # Constraints
  lassign [capture {read_sdc $sdc}] status output
  set warnings [warning_lines $output]
  if {$status || [llength $warnings]} {
    lappend problems "read_sdc: [first $warnings]"
  }
  if {$status} {
    finish FAIL [join $problems "; "]
  }
  lassign [capture {check_setup -verbose}] status output
  if {$status || [string trim $output] ne ""} {
    set headings [regexp -all -inline -line {^\S.*$} $output]
    lappend problems "check_setup: [join $headings " "]"
  }

  # Port timing against the project's SDC
  set timing [dict merge [port_delays $table.sdc] [port_timing]]
  write_timing $timing $table
  set expected {}
  set channel [open $reference]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^([^\t]+)\t(\S+)$} $line -> key value]} {
      finish FAIL "$reference: unparsed line '$line'"
    }
    dict set expected $key $value
  }
  close $channel
  if {![dict size $expected]} {
    finish FAIL "$reference holds no port timing"
  }
  set missing {}
  set extra {}
  set different {}
  set largest 0.0
  dict for {key value} $expected {
    if {![dict exists $timing $key]} {
      lappend missing $key
      continue
    }
    set figure [dict get $timing $key]
    if {$figure eq "none" || $value eq "none"} {
      if {$figure ne $value} {
        lappend different [format "%s: %s, project %s" $key [picoseconds $figure] [picoseconds $value]]
      }
      continue
    }
    set difference [expr {abs($figure - $value)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} {
      lappend different [format "%s: %s, project %s" $key [picoseconds $figure] [picoseconds $value]]
    }
  }
  dict for {key value} $timing {
    if {![dict exists $expected $key]} {
      lappend extra $key
    }
  }
  if {[llength $different]} {
    lappend problems "[llength $different] of [dict size $expected] figures differ by more than $tolerance ps, [first $different]"
  }
  if {[llength $missing]} {
    lappend problems "[llength $missing] figures of the project's SDC are missing, [first $missing]"
  }
  if {[llength $extra]} {
    lappend problems "[llength $extra] figures are not in the project's SDC, [first $extra]"
  }
  if {[llength $problems]} {
    finish FAIL [join $problems "; "]
  }

  set delays [dict filter $expected key set_*]
  set ports [llength [lsort -unique [lmap key [dict keys $delays] {lindex [split $key " "] 1}]]]
  set detail [format "%d port delays on %d ports and %d timing figures at %s within %.2f ps of the project's SDC" \
    [dict size $delays] $ports [expr {[dict size $expected] - [dict size $delays]}] [join $corners ", "] $tolerance]
  finish PASS [format "%s (largest difference %.3f ps), check_setup clean" $detail $largest]
} message]} {
  finish FAIL $message
}
