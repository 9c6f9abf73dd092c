# Partition u_channel0 with its data path cells at a tenth of their early delay, as if its hold buffers had been lost
# fails: func SS hold inside
# fails: func FF hold inside
# fails: shift SS hold inside
# fails: shift FF hold inside
set_timing_derate -early -data -cell_delay 0.1 [get_cells u_channel0/*]
