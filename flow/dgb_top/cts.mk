# Clock tree settings of dgb_top, passed to the tree step only, so that a change here reruns the tree and what
# follows it, not synthesis and placement.

# Repeaters every 100 um on the tree's trunks. The tree builder's own spacing put a BUFx24 every 30 um or so
# on the H-tree's upper levels, 15 stages from the root to a leaf; at 100 um the registers' mean arrival at the
# slow corner fell from 600 to 543 ps and the spread of the arrivals from 33 to 30 ps (standard deviation)
# on the placement of runs/top_place_08.rst.
TOP_CTS_SETTINGS = CTS_BUF_DISTANCE=100
