# Lyndhurst-ATC power intent: an always-on top and eight partitions on a switched rail
upf_version 2.1

# Supplies
create_supply_port VDD_AON
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# Domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_BANKS -elements {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set_domain_supply_net PD_TOP -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_BANKS -primary_power_net VDD_SW -primary_ground_net VSS

# Rail states
# The board regulator switches VDD_SW, so the block has no switch cell of its own.
add_port_state VDD_AON -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GROUND 0}
create_pst atc_pst -supplies {VDD_AON VDD_SW VSS}
add_pst_state banks_on -pst atc_pst -state {ON ON GROUND}
add_pst_state banks_off -pst atc_pst -state {ON OFF GROUND}

# Isolation
# Every partition output passes an always-on AND clamp in the top (atc_iso_clamp), written in the
# RTL, so the strategy names those cells rather than asking for new ones.
set_isolation iso_banks -domain PD_BANKS -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal u_pwr_ctrl/clamp_open -isolation_sense low -location parent
use_interface_cell iso_banks_clamps -strategy iso_banks -domain PD_BANKS -lib_cells {AND2x2_ASAP7_75t_R}

# Inputs of the partitions come from always-on registers and need no isolation.
set_isolation iso_banks_inputs -domain PD_BANKS -applies_to inputs -no_isolation
