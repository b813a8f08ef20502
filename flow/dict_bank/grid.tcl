# Bank power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
source flow/common/flow.tcl
load_stage floorplan

connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um, since the rails' 46-ohm via stacks and their 2.7 um runs to the
# next strap set most of the drop
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Table macros: their M4 rails join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
require_power_grid
require_supplies_connected
save_stage grid
