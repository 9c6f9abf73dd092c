# The tester drops scan_en in the cycle right before the capture pulse, and raises it right before the first
# shift pulse, with no idle edge between. The netlist is linked as it is.
# netlist: build/dgb_channel/results/asap7/dgb_channel/timing_eco/6_final.v
# top: dgb_channel
# plusargs: +idle_edges=0
