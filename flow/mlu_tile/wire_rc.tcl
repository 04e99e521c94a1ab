source $::env(PLATFORM_DIR)/setRC.tcl

# Placement wires: resistance 1.42 times the platform's, the ratio of OpenRCX to this estimate over the tile's signal nets
set_wire_rc -signal -resistance 4.58E-02 -capacitance 1.73323E-01
