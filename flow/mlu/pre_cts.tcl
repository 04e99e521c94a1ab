# CLOCK WIRES
# The platform estimates clock wires at M2 to M4 resistance, while the trunk along the spine is routed on M5 and above.
set_wire_rc -clock -layer M5
