# Partition u_channel0 with every cell twice as slow on late paths, as if it had been mapped for the wrong corner
# fails: func SS setup inside
set_timing_derate -late 2.0 -cell_delay [get_cells u_channel0/*]
