# Resistance of the supply layers above the signal layers

# The platform's RC table stops at M7, so the final report's drop analysis
# would stop on the M8 and M9 straps (PSM-0021). These resistances, in kohm
# per um like the platform's table (8.4 and 8.9 ohm/um for the M8 and M9
# wire classes), serve only that report's drop estimate; no signal routes
# there, and the sign-off drop check extracts the grid itself.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
