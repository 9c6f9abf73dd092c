# Hierarchy kept through synthesis

# The stations stay modules of their own. Flattened, synthesis merged the eight stations' reset
# registers (and top_reset_q) into one flop per stage, whose net then spanned the die.
setattr -mod -set keep_hierarchy 1 dgb_station_dfi* dgb_station_channel*

# Without the partition's views the partition is a black box from its RTL, which carries its default
# parameter onto every instance; the RTL overrides none, so the instances carry none either.
setparam -unset ALIGN_FIFO_DEPTH t:dgb_channel
