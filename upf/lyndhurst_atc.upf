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
# The board regulator switches VDD_SW, so the block has no switch cell of its own. The ON range is
# that of the slow and fast corners.
add_port_state VDD_AON -state {ON 0.63 0.7 0.77}
add_port_state VDD_SW -state {ON 0.63 0.7 0.77} -state {OFF off}
add_port_state VSS -state {GROUND 0}

# Power states
create_pst atc_pst -supplies {VDD_AON VDD_SW VSS}
add_pst_state banks_on -pst atc_pst -state {ON ON GROUND}
add_pst_state banks_off -pst atc_pst -state {ON OFF GROUND}

# Output clamps, one strategy for each partition
# The clamps are AND cells in the top (u_clamp0 to u_clamp7, written in the RTL), each partition's
# closed by its own copy of the controller's clamp register. In test mode the controller also opens
# every clamp (clamp_open is clamp_reg or test_mode). The strategies leave that term out, because
# the controller never asks for the rail to be switched off in test mode.
set_isolation iso_bank0 -domain PD_BANKS -applies_to outputs -clamp_value 0 \
  -elements {u_bank0/lk_pop u_bank0/res_valid u_bank0/res_port u_bank0/res_slot u_bank0/res_hit u_bank0/res_pa \
    u_bank0/res_perm u_bank0/op_pop u_bank0/inv_fin u_bank0/init_done u_bank0/scan_out} \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal {u_pwr_ctrl/clamp_reg[0]} -isolation_sense low -location parent
set_isolation iso_bank1 -domain PD_BANKS -applies_to outputs -clamp_value 0 \
  -elements {u_bank1/lk_pop u_bank1/res_valid u_bank1/res_port u_bank1/res_slot u_bank1/res_hit u_bank1/res_pa \
    u_bank1/res_perm u_bank1/op_pop u_bank1/inv_fin u_bank1/init_done u_bank1/scan_out} \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal {u_pwr_ctrl/clamp_reg[1]} -isolation_sense low -location parent
set_isolation iso_bank2 -domain PD_BANKS -applies_to outputs -clamp_value 0 \
  -elements {u_bank2/lk_pop u_bank2/res_valid u_bank2/res_port u_bank2/res_slot u_bank2/res_hit u_bank2/res_pa \
    u_bank2/res_perm u_bank2/op_pop u_bank2/inv_fin u_bank2/init_done u_bank2/scan_out} \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal {u_pwr_ctrl/clamp_reg[2]} -isolation_sense low -location parent
set_isolation iso_bank3 -domain PD_BANKS -applies_to outputs -clamp_value 0 \
  -elements {u_bank3/lk_pop u_bank3/res_valid u_bank3/res_port u_bank3/res_slot u_bank3/res_hit u_bank3/res_pa \
    u_bank3/res_perm u_bank3/op_pop u_bank3/inv_fin u_bank3/init_done u_bank3/scan_out} \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal {u_pwr_ctrl/clamp_reg[3]} -isolation_sense low -location parent
set_isolation iso_bank4 -domain PD_BANKS -applies_to outputs -clamp_value 0 \
  -elements {u_bank4/lk_pop u_bank4/res_valid u_bank4/res_port u_bank4/res_slot u_bank4/res_hit u_bank4/res_pa \
    u_bank4/res_perm u_bank4/op_pop u_bank4/inv_fin u_bank4/init_done u_bank4/scan_out} \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal {u_pwr_ctrl/clamp_reg[4]} -isolation_sense low -location parent
set_isolation iso_bank5 -domain PD_BANKS -applies_to outputs -clamp_value 0 \
  -elements {u_bank5/lk_pop u_bank5/res_valid u_bank5/res_port u_bank5/res_slot u_bank5/res_hit u_bank5/res_pa \
    u_bank5/res_perm u_bank5/op_pop u_bank5/inv_fin u_bank5/init_done u_bank5/scan_out} \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal {u_pwr_ctrl/clamp_reg[5]} -isolation_sense low -location parent
set_isolation iso_bank6 -domain PD_BANKS -applies_to outputs -clamp_value 0 \
  -elements {u_bank6/lk_pop u_bank6/res_valid u_bank6/res_port u_bank6/res_slot u_bank6/res_hit u_bank6/res_pa \
    u_bank6/res_perm u_bank6/op_pop u_bank6/inv_fin u_bank6/init_done u_bank6/scan_out} \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal {u_pwr_ctrl/clamp_reg[6]} -isolation_sense low -location parent
set_isolation iso_bank7 -domain PD_BANKS -applies_to outputs -clamp_value 0 \
  -elements {u_bank7/lk_pop u_bank7/res_valid u_bank7/res_port u_bank7/res_slot u_bank7/res_hit u_bank7/res_pa \
    u_bank7/res_perm u_bank7/op_pop u_bank7/inv_fin u_bank7/init_done u_bank7/scan_out} \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal {u_pwr_ctrl/clamp_reg[7]} -isolation_sense low -location parent
use_interface_cell bank_clamps -domain PD_BANKS \
  -strategy {iso_bank0 iso_bank1 iso_bank2 iso_bank3 iso_bank4 iso_bank5 iso_bank6 iso_bank7} \
  -lib_cells {AND2x2_ASAP7_75t_R}

# Partition inputs
# Inputs need no clamp. Each is driven from the always-on top, so a powered partition never sees a
# floating input, and an unpowered one has no live logic to protect. While the rail is off the
# controller holds the bank reset and stops the bank clocks, so the partitions come up in reset.
set_isolation iso_bank_inputs -domain PD_BANKS -applies_to inputs -no_isolation

# Both rails have the same voltage
set_level_shifter shift_banks -domain PD_BANKS -applies_to both -no_shift
