# Top timing repair and detailed placement
source flow/common/flow.tcl
source flow/id_dict/bank_pins.tcl
load_stage gplace

set_dont_use $dont_use

# The bank's reset input gets a buffer beside each bank (see flow/id_dict/bank_pins.tcl)
if {[buffer_bank_pins {rst_n} BUFx4_ASAP7_75t_R] != 4} {
  error "place: expected a reset buffer at each of the four banks"
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

detailed_placement
connect_supplies
foreach net [list $power_net $ground_net $bank_power_net] {
  if {[catch {check_power_grid -net $net} message]} {
    error "power grid of $net: $message"
  }
}
save_stage_mirrored place
