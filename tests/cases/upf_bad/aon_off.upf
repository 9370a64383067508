# Power intent of the small top with a power state that turns the always-on rail off
upf_version 2.1

create_supply_port VDD_AON
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_power_domain PD_TOP -include_scope
create_power_domain PD_BANKS -elements {u_bank0 u_bank1}
set_domain_supply_net PD_TOP -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_BANKS -primary_power_net VDD_SW -primary_ground_net VSS

add_port_state VDD_AON -state {ON 0.63 0.7 0.77} -state {OFF off}
add_port_state VDD_SW -state {ON 0.63 0.7 0.77} -state {OFF off}
add_port_state VSS -state {GROUND 0}
create_pst atc_pst -supplies {VDD_AON VDD_SW VSS}
add_pst_state banks_on -pst atc_pst -state {ON ON GROUND}
add_pst_state banks_off -pst atc_pst -state {OFF OFF GROUND}

set_isolation iso_bank0 -domain PD_BANKS -applies_to outputs -clamp_value 0 \
  -elements {u_bank0/res_valid u_bank0/res_pa} \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal {u_pwr_ctrl/clamp_reg[0]} -isolation_sense low -location parent
set_isolation iso_bank1 -domain PD_BANKS -applies_to outputs -clamp_value 0 \
  -elements {u_bank1/res_valid u_bank1/res_pa} \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal {u_pwr_ctrl/clamp_reg[1]} -isolation_sense low -location parent
use_interface_cell bank_clamps -domain PD_BANKS -strategy {iso_bank0 iso_bank1} -lib_cells {AND2x2_ASAP7_75t_R}

set_isolation iso_bank_inputs -domain PD_BANKS -applies_to inputs -no_isolation
set_level_shifter shift_banks -domain PD_BANKS -applies_to both -no_shift
