# Hierarchy kept through synthesis

# The stations and the router stay modules of their own. Flattened, synthesis merged the eight
# stations' reset registers (and top_reset_q) into one flop per stage, whose net then spanned the die,
# and the floorplan finds each station's and the router's cells by their instance.
setattr -mod -set keep_hierarchy 1 dgb_station_dfi* dgb_station_channel* dgb_cfg_router*

# A reset stage is a module of its own so that it stays a separate register from its twin
setattr -mod -set keep_hierarchy 1 dgb_reset_stage*

# Without the partition's views the partition is a black box from its RTL, which carries its default
# parameter onto every instance; the RTL overrides none, so the instances carry none either.
setparam -unset ALIGN_FIFO_DEPTH t:dgb_channel
