# The platform estimates clock wires at 51 ohm/um, which misleads the tree builder's balancing by tens of ps.
# The tree is routed on M4 and up, so it is built with M5's resistance and capacitance.
set_wire_rc -clock -layer M5
