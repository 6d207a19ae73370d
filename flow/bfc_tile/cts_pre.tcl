# Clock wires on M5
# The platform prices clock wires at 51 ohm/um, nearly three times what M5
# has, and the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5
