# One flop of chain 1 with its scan enable tied low, so the chain breaks there
# netlist: tests/cases/scan_tiny_netlist.v
# top: dgb_scan_tiny
/chain1_flop2 (/,/QN/s/\.SE(scan_en)/.SE(1'b0)/
