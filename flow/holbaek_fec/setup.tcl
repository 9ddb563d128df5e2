# clock wires are estimated on M7, where the trunk runs, not at the platform's 51 ohm/um average
set_wire_rc -clock -layer M7
