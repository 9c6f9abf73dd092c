# Before the tree: clock gate copies, then the trunk and its taps; the tree builder builds the tap nets only

source $::env(TOP_FLOW_DIR)/clone_gates.tcl

# The platform estimates clock wires at 51 ohm/um, which misleads the tree builder's balancing by tens of ps.
# The tree is routed on M4 and up, so it is built with M5's resistance and capacitance.
set_wire_rc -clock -layer M5

source $::env(TOP_FLOW_DIR)/clock_trunk.tcl
set tap_nets [dgb_clock::build]

# Only the tap nets get a tree. The gated nets are left out, so each gate copy drives its registers directly.
set ::env(CTS_ARGS) [list -sink_clustering_enable -balance_levels -repair_clock_nets -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets $tap_nets]
