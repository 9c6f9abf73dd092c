# Partition u_channel0 with every cell 60% slower on late paths, as if it had been mapped for the wrong corner
set_timing_derate -late 1.6 -cell_delay [get_cells u_channel0/*]
