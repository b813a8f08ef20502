# Flat synthesis of one level, mapped for delay at the core clock
yosys -import

set level $::env(LEVEL)
source flow/$level/settings.tcl
set netlist $::env(NETLIST)
set report_dir [file dirname $netlist]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Slow-corner Liberty of every Vt in use
set liberty {}
foreach vt $vt_list {
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_SS_nldm_2*1*.lib.gz]
  }
  lappend liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
}
set macro_liberty {}
foreach macro $macros {
  if {[dict exists $macro_views $macro]} {
    lappend macro_liberty [dict get $macro_views $macro lib SS]
  } else {
    lappend macro_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Scan flops and clock gates come later, and only DFFHQNx1 and x2 have scan twins
set dont_use_args {}
foreach pattern [concat $dont_use {SDF* ICG* DFFHQNx3*}] {
  lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes, then the RTL
foreach file [concat $liberty $macro_liberty] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Generic synthesis, flat, without the kit's adder cells
synth -flatten -top $design -noabc
opt_clean -purge

# Registers keep the names of their RTL signals
yosys rename -wire

# Flops from the first Vt
set first_vt [lindex $vt_list 0]
dfflibmap -liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[dict get {L LVT R RVT SL SLVT} $first_vt]_SS_nldm_220123.lib \
  {*}$dont_use_args
opt

# Logic for delay at the clock period
setundef -zero
set constraints [file join $report_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$first_vt"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
abc -D $clock_period_ps {*}$liberty_args {*}$dont_use_args -constr $constraints
opt_clean -purge

# Constants and pass-through wires
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_vt H -locell TIELOx1_ASAP7_75t_$first_vt L
insbuf -buf BUFx2_ASAP7_75t_$first_vt A Y
splitnets
opt_clean -purge

# Reports and netlist
set stat_args $liberty_args
foreach file $macro_liberty {
  lappend stat_args -liberty $file
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
