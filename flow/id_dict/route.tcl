# Top detailed route and fill
source flow/common/flow.tcl
source flow/common/route.tcl
source flow/id_dict/clock_balance.tcl
load_stage grt 1
set_route_layers
if {![grt::have_routes]} {
  error "grt.odb holds no global routes"
}

# Macro pins onto the top's tracks. The bank pins sit on the bank's own M5 tracks
# (0.012 um plus whole 0.048 um pitches from its origin), and the register files' M4
# pins 0.108 um plus whole 0.096 um pitches up from theirs. The floorplan leaves the
# banks half an M5 pitch off the top's tracks and the register files 0.018 um off the
# M4 tracks. The router then finds no access point for the bank clock pins (DRT-0073)
# and no path to the register file pins (DRT-0255). Each macro moves by less than a
# pitch onto the grid: the banks east, within their 1.08 um halo, and the register
# files down, within the 0.54 um gap to the next row, which keeps their M4 supply
# vias inside the 0.096 um supply pins (0.025 um of margin each side).
proc snap_macros {master axis direction} {
  set block [ord::get_db_block]
  set pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [$inst getLocation] x y
    set value [expr {$axis eq "x" ? $x : $y}]
    if {$direction eq "up"} {
      set snapped [expr {(($value + $pitch - 1) / $pitch) * $pitch}]
    } else {
      set snapped [expr {($value / $pitch) * $pitch}]
    }
    if {$snapped == $value} {
      continue
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    if {$axis eq "x"} {
      $inst setLocation $snapped $y
    } else {
      $inst setLocation $x $snapped
    }
    $inst setPlacementStatus $status
    puts [format "Route: %s moved %.3f um in %s onto the tracks" [$inst getName] \
      [expr {double($snapped - $value) / [$block getDbUnitsPerMicron]}] $axis]
  }
}
snap_macros dict_bank x up
snap_macros fakeregfile_64x64 y down

# Fill before the router runs, so that it sees the decap cells' metal
filler_placement [fill_cells]
connect_supplies
require_legal_placement

# Detailed route
set drc_report [file join $report_dir route.drc.rpt]
detailed_route -output_drc $drc_report \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
require_routed
set violations [count_route_violations $drc_report]
puts "Route: $violations router violations"
set channel [open [file join $report_dir route.violations.txt] w]
puts $channel $violations
close $channel
save_stage route

# Timing with extracted parasitics
extract_stage route
report_stage route
report_clock_balance route [bank_clock_pins] [view_clock_latency dict_bank clk $balance_corner]
