# A flop in the middle of top chain 67 with its scan enable tied low, so that chain breaks there
# The netlist is the one that make top-scan-flush writes from the top database (TOP_SCAN_DB).
# netlist: build/verif/scan_top/dgb_top.v
# top: dgb_top
# link: build/dgb_channel/results/asap7/dgb_channel/timing_eco/6_final.v
\%^ SDFH[^ ]* \\g_spine\[0\]\.u_station1/u_dfi/dfi_rddata_out\[191\]\$_DFF_P_ %,/;/s/\.SE([^)]*)/.SE(1'b0)/
