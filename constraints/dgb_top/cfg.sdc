# Configuration link from the management fabric (cfg_) at the north edge

source /opt/signoff/sdc.tcl
set cfg_outside [at_mean_arrival core_clk]

set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]

set_input_delay {*}$cfg_outside -max $cfg_delay $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $cfg_delay $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
