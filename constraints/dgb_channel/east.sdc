# East edge: PHY lanes

set east_inputs [get_ports {phy_rddata[*] phy_rddata_valid}]
set east_outputs [get_ports {phy_wrdata[*] phy_wrdata_en[*]}]

set_input_delay {*}$outside -max $east_budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
