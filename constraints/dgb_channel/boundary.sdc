# The top's drivers and loads at both edges

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PHY outputs drive the top's port buffer in its strip at the die edge, well under the PHY's own 4 fF and 0.4 fF of M4 kept
set_load 4.4 [get_ports {phy_wrdata[*] phy_wrdata_en[*]}]
