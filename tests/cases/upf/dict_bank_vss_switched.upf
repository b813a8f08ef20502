# dict_bank power intent with VSS given an off state
# expect: supply VSS has states that are ground and off, but the power sequence takes it through ground
create_power_domain PD_DICT -elements {.}

create_supply_port VDD_DICT
create_supply_port VSS
create_supply_net VDD_DICT -domain PD_DICT
create_supply_net VSS -domain PD_DICT
connect_supply_net VDD_DICT -ports VDD_DICT
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_DICT -primary_power_net VDD_DICT -primary_ground_net VSS

add_port_state VDD_DICT -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0} -state {OFF off}
