# Clock tree settings of dgb_top, passed to the tree step only, so that a change here reruns the tree and what
# follows it, not synthesis and placement.

# Repeaters every 100 um in the local trees below the taps. The tree builder's own spacing put a BUFx24 every
# 30 um or so on an H-tree's upper levels (runs/top_place_08.rst).
TOP_CTS_SETTINGS = CTS_BUF_DISTANCE=100
