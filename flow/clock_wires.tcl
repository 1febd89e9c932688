# the platform estimates clock wires at about 51 ohm/um. The tree is routed on M4 and above, so the estimate takes M5.
set_wire_rc -clock -layer M5
