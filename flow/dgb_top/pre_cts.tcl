source $::env(TOP_FLOW_DIR)/clone_gates.tcl

# The platform estimates clock wires at 51 ohm/um, which misleads the tree builder's balancing by tens of ps.
# The tree is routed on M4 and up, so it is built with M5's resistance and capacitance.
set_wire_rc -clock -layer M5

# The partitions' clock pins leave the net before the tree is built. On the tree builder's macro tree they were
# balanced together with the stations' clock gates, which then took the clock 210 ps before their enables could
# settle (runs/top_cts_01.rst). post_cts.tcl gives the partitions a trunk of their own.
source $::env(TOP_FLOW_DIR)/partition_clock.tcl
set ::dgb_clock_port_net [dgb_clock::detach_partitions]
