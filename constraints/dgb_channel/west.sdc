# West edge: DFI, configuration link, reset and scan, toward the spine

set west_inputs [get_ports {dfi_wrdata[*] dfi_wrdata_en[*] dfi_rddata_en[*] cfg_req_data[*] cfg_req_valid cfg_rsp_ready rst_n scan_en test_mode scan_in[*]}]
set west_outputs [get_ports {dfi_retry_stall dfi_wrdata_sent dfi_wrdata_slot[*] dfi_rddata[*] dfi_rddata_valid[*] dfi_rddata_crc_error cfg_req_ready cfg_rsp_data[*] cfg_rsp_valid scan_out[*]}]

set_input_delay {*}$outside -max $west_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
