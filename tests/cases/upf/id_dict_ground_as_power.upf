# id_dict power intent with the top domain's power and ground nets swapped
# expect: the UPF uses VSS as a power net, but it is a ground net in the layout
create_power_domain PD_TOP -elements {.}
create_power_domain PD_DICT -elements {u_bank0 u_bank1 u_bank2 u_bank3}

create_supply_port VDD
create_supply_port VDD_DICT
create_supply_port VSS
create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_DICT -domain PD_DICT
create_supply_net VSS -domain PD_DICT -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_DICT -ports VDD_DICT
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VSS -primary_ground_net VDD
set_domain_supply_net PD_DICT -primary_power_net VDD_DICT -primary_ground_net VSS

set_isolation iso_dict_outputs -domain PD_DICT -applies_to outputs -clamp_value 0 \
  -isolation_signal u_power_seq/iso_hold -isolation_sense high -location parent
set_isolation iso_dict_outputs -domain PD_DICT -update \
  -isolation_power_net VDD -isolation_ground_net VSS

set_isolation iso_dict_scan -domain PD_DICT -clamp_value 0 \
  -isolation_signal scan_en -isolation_sense low -location parent
set_isolation iso_dict_scan -domain PD_DICT -update \
  -elements {u_bank0/scan_out u_bank1/scan_out u_bank2/scan_out u_bank3/scan_out}
set_isolation iso_dict_scan -domain PD_DICT -update \
  -isolation_power_net VDD -isolation_ground_net VSS

add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_DICT -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst dict_states -supplies {VDD VDD_DICT VSS}
add_pst_state run -pst dict_states -state {ON ON GND}
add_pst_state dict_off -pst dict_states -state {ON OFF GND}
