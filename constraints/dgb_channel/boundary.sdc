# The top's drivers and loads at both edges

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PHY outputs also drive the top's 2 um of M4 to its port, 0.4 fF
set_load 4.4 [get_ports {phy_wrdata[*] phy_wrdata_en[*]}]
