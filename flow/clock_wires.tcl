# clock wire estimate for the tree builder and repair
# The platform's clock value (51 ohm/um) fits no layer. The routed tree of route-3 ran 11.4 mm of its 28.2 mm on
# M2 and M3 at the leaves and the rest on M4 to M7, which weighs out at 25.7 ohm/um and 0.170 fF/um.
set_wire_rc -clock -resistance 2.57E-02 -capacitance 1.70E-01
