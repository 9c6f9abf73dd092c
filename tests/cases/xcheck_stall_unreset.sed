# Station 0 without the reset value of its stall register
# file: rtl/dgb_station_dfi.sv
# levels: top
s/dfi_retry_stall_out <= 1'b1;/dfi_retry_stall_out <= dfi_retry_stall_in;/
