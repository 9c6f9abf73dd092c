# Reset, scan and test ports

source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival core_clk]

set test_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

set_input_delay {*}$test_outside -max $test_delay $test_inputs
set_input_delay {*}$test_outside -min 0 $test_inputs
set_output_delay {*}$test_outside -max $test_delay $test_outputs
set_output_delay {*}$test_outside -min 0 $test_outputs
