# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7. M5's values keep the tree from being built for wires that
# slow.
set_wire_rc -clock -layer M5
