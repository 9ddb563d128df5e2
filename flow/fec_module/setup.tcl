# clock wires are routed on M4 and M5, not at the platform's 51 ohm/um average
set_wire_rc -clock -layer M5
