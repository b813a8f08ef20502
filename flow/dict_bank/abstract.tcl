# Bank views for the top: LEF, and Liberty for one corner a session
source flow/common/flow.tcl
source flow/common/route.tcl
set corner $::env(CORNER)
set source_stage $::env(SOURCE_STAGE)
set abstract_dir [file join $build_dir abstract]
if {[info exists ::env(ABSTRACT_DIR)]} {
  set abstract_dir $::env(ABSTRACT_DIR)
}
file mkdir $abstract_dir

read_platform [list $corner]
read_db [stage_file $source_stage]
set ::clock_tree_built [expr {$source_stage ni {gplace place}}]
set routed [expr {$source_stage in {route eco final}}]

# The clock port gets no driving cell here. write_timing_model would add its delay to
# every arc of the view, and the top times that port with its own tree.
set ::abstract_view 1
read_constraints
set_parasitic_models
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join $abstract_dir ${design}_$corner.spef]
  write_spef $spef
  if {![file exists $spef]} {
    error "extraction wrote no parasitics for $source_stage"
  }

  # The extraction reaches the timing only through the file. Without reading it back,
  # the view was timed without wire parasitics (clk pin 4.5 fF for 11.6).
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $abstract_dir ${design}_$corner.lib]
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $design.lef]
  if {$routed} {
    write_verilog -remove_cells [physical_only_masters] [file join $abstract_dir $design.v]
  }
}

# Register clock latency behind the clock pin, with the pin driven as the top drives
# it. The Liberty view states only the shortest tree path (the SRAM clock pins), and
# the top balances its tree to the registers. This comes after the view is written,
# which must not count the driver.
set top_clock_driver BUFx12_ASAP7_75t_L
set_driving_cell -lib_cell $top_clock_driver [get_ports clk]
set latency [expr {$::clock_tree_built ? [mean_clock_arrival clk] : 0.0}]
set channel [open [file join $abstract_dir ${design}_$corner.latency] w]
puts $channel [format "register_clock_latency_ps %.1f" $latency]
close $channel
