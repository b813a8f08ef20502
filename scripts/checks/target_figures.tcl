# Figures of one level's database for the target check: area, Vt, bank positions and
# clock insertion
set level $::env(LEVEL)
set database $::env(DATABASE)
set platform $::env(FLOW_HOME)/platforms/asap7
if {![file exists $database]} {
  error "no database $database"
}

# Libraries at both corners, the bank's views at the top
define_corners SS FF
suppress_message STA 1212
suppress_message STA 1140
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*1*.lib.gz]] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
  if {$level eq "id_dict"} {
    read_liberty -corner $corner $::env(BANK_ABSTRACT)/dict_bank_$corner.lib
  }
}
read_db $database
set block [ord::get_db_block]

proc microns {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# Cells, taps and macros over the core; fill and decap cells are not placement
set used 0.0
set cells 0
set slvt 0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] is not placed"
  }
  set used [expr {$used + [box_area [$inst getBBox]]}]
  if {[$master isBlock]} {
    if {$name eq "dict_bank"} {
      set box [$inst getBBox]
      lappend banks [list [microns [$box xMin]] [microns [$box xMax]] [$inst getName]]
    }
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * $used / [box_area [$block getCoreArea]]}]]
puts "FIGURE cells $cells"
puts "FIGURE slvt_cells $slvt"

# Gaps between neighbouring banks, west to east
set banks [lsort -real -index 0 $banks]
for {set index 1} {$index < [llength $banks]} {incr index} {
  lassign [lindex $banks [expr {$index - 1}]] x0 west_edge west
  lassign [lindex $banks $index] east_edge x1 east
  puts [format "FIGURE channel_um %s %s %.3f" $west $east [expr {$east_edge - $west_edge}]]
}

# Clock insertion with the level's functional constraints and the clock tree built. The
# bank is timed as its abstract is, from its clk pin without a driving cell.
set parasitics $::env(SPEF)
if {[file exists $parasitics]} {
  read_spef $parasitics
  puts "FIGURE parasitics $parasitics"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "FIGURE parasitics estimated from placement"
}
set ::clock_tree_built 1
set ::abstract_view 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_buffers
  }
}
puts "FIGURE clock_buffers $clock_buffers"
foreach corner {SS FF} {
  puts [format "FIGURE register_insertion_ps %s %.2f" $corner [mean_clock_arrival clk $corner]]
  foreach bank [lsort -index 2 $banks] {
    set pin [get_pins [lindex $bank 2]/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set seconds [dict get $arrivals clk $corner]
    puts [format "FIGURE pin_insertion_ps %s %s %.2f" $corner [lindex $bank 2] [sta::time_sta_ui $seconds]]
  }
}
