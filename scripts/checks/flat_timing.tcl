# Flat timing of id_dict with the four banks' netlists and parasitics, one mode and one
# corner a session
set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set bank_netlist $::env(BANK_NETLIST)
set top_spef $::env(TOP_SPEF)
set bank_spef $::env(BANK_SPEF)
set report $::env(REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

foreach file [list $top_netlist $bank_netlist] {
  if {![file exists $file]} {
    error "no netlist $file"
  }
}

# Kit and macro views of the corner
suppress_msg 1212
suppress_msg 1140
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*1*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Both levels, the banks as their own netlist
read_verilog $bank_netlist
read_verilog $top_netlist
link_design id_dict

# Parasitics of each level. A missing file is reported and the run goes on without
# it, so that the figures can still be read, but the check fails.
set missing {}
if {[file exists $top_spef]} {
  read_spef $top_spef
} else {
  lappend missing $top_spef
}
if {[file exists $bank_spef]} {
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
} else {
  lappend missing $bank_spef
}

# The top's constraints, with clocks propagated through both levels
set ::clock_tree_built 1
read_sdc constraints/id_dict.$mode.sdc
set_propagated_clock [all_clocks]

# The banks' own SDC gives their table macros 10%, since they have a typical view alone.
# The top's SDC does not name those macros, so the derate is repeated here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Results
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set channel [open $report w]
puts $channel "flat timing $mode $corner"
puts $channel "missing parasitics: $missing"
close $channel
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_tns -digits 1 >> $report
if {![llength $missing]} {
  report_parasitic_annotation >> $report
}

# Worst path across a bank boundary, for the record
set boundary {}
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -through [get_pins {u_bank*/*}] -group_path_count 1] 0]
  lappend boundary [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
}
puts [format "RESULT %s %s setup %.1f hold %.1f boundary_setup %s boundary_hold %s missing %d" $mode $corner \
  $setup $hold {*}$boundary [llength $missing]]
