# Endpoint slacks of one stage at one corner and mode, timed as sign-off times them: one
# corner loaded, the committed SDC as it stands (scan enable held by the mode, none of
# the flow's own margins or derates), the stage's extraction, clocks propagated. With
# several corners in one session the port budgets count from a register that is nearest
# the mean at all of them at once; at the fast corner alone, sign-off found the bank's
# scan_in[0] hold 8 ps worse than the flow's three-corner report (bank run 9).
#
# Writes one line per endpoint within the limit: side (setup or hold), slack in ps, the
# endpoint pin and the path's startpoint. The line "worst side ps" follows for each side.
source flow/common/flow.tcl
source flow/common/route.tcl

set stage $::env(STAGE)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
# Endpoints with less slack than this are listed (ps)
set list_limit $::env(LIST_LIMIT_PS)

read_platform [list $corner]
read_db [stage_file $stage]
set spef [stage_file $stage spef]
if {![file exists $spef]} {
  error "corner slacks: no parasitics for $stage ($spef)"
}
read_spef $spef
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/$level.$mode.sdc
set output [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects).*$} $output line]} {
  error "corner slacks: constraints/$level.$mode.sdc: $line"
}

set channel [open $out.new w]
foreach {side word} {max setup min hold} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui [expr {$list_limit * 1e-12}]]]
  foreach end $ends {
    puts $channel [format "%s\t%.2f\t%s\t%s" $word [expr {1e12 * [$end slack]}] \
      [sta::get_full_name [$end pin]] [sta::get_full_name [get_property $end startpoint]]]
  }
  puts $channel [format "worst\t%s\t%.2f" $word [expr {1e12 * [sta::worst_slack_cmd $side]}]]
}
close $channel
file rename -force $out.new $out
