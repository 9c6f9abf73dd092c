# PHY lanes, sideband and training (phy_) at the west and east edges

source /opt/signoff/sdc.tcl
set phy_outside [at_mean_arrival core_clk]

set phy_inputs [get_ports -filter "direction == input" phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]

set_input_delay {*}$phy_outside -max $phy_delay $phy_inputs
set_input_delay {*}$phy_outside -min 0 $phy_inputs
set_output_delay {*}$phy_outside -max $phy_delay $phy_outputs
set_output_delay {*}$phy_outside -min 0 $phy_outputs
