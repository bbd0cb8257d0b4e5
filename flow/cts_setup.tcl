# Clock tree setup

# Estimate clock wires on M5, where the tree is routed, not at the platform's
# average of the lower layers
set_wire_rc -clock -layer M5
