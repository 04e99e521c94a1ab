# CLOCK WIRES
# The platform estimates clock wires at M2 to M4 resistance, while the tree is routed on M5 and M6.
set_wire_rc -clock -layer M5
