# Memory controller interface (dfi_) at the south edge

source /opt/signoff/sdc.tcl
set dfi_outside [at_mean_arrival core_clk]

set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]

set_input_delay {*}$dfi_outside -max $dfi_delay $dfi_inputs
set_input_delay {*}$dfi_outside -min 0 $dfi_inputs
set_output_delay {*}$dfi_outside -max $dfi_delay $dfi_outputs
set_output_delay {*}$dfi_outside -min 0 $dfi_outputs
