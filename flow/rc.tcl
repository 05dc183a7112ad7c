# Fitted to sign-off's extraction of the routed layout (runs/correlation.rst),
# in kohm and fF per um. M1 carries no routing and keeps the platform's value.
set_layer_rc -layer M1 -resistance 7.04e-2 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.13e-2 -capacitance 1.68e-1
set_layer_rc -layer M3 -resistance 3.24e-2 -capacitance 1.33e-1
set_layer_rc -layer M4 -resistance 1.83e-2 -capacitance 1.69e-1
set_layer_rc -layer M5 -resistance 1.91e-2 -capacitance 1.48e-1
set_layer_rc -layer M6 -resistance 1.21e-2 -capacitance 1.57e-1
set_layer_rc -layer M7 -resistance 1.26e-2 -capacitance 1.45e-1

# PLACEMENT ESTIMATES
# Signal wires are fitted against the length that the placement estimate
# sees, so they carry the detour and layer mix of the routed nets. Clock wires
# keep the platform's M5 values, which the tree builder works with. With the
# fitted clock values (24.8 ohm and 0.142 fF per um) the tree came out some
# 30 ps later, and the M5 values already put the estimated insertion within
# 6 ps of the extracted one.
set_wire_rc -signal -resistance 3.04e-2 -capacitance 1.57e-1
set_wire_rc -clock -resistance 1.93e-2 -capacitance 1.716e-1

# CUTS
# Sign-off's cut resistances, in kohm.
set_layer_rc -via V1 -resistance 1.72e-2
set_layer_rc -via V2 -resistance 1.72e-2
set_layer_rc -via V3 -resistance 1.72e-2
set_layer_rc -via V4 -resistance 1.18e-2
set_layer_rc -via V5 -resistance 1.18e-2
set_layer_rc -via V6 -resistance 8.20e-3
set_layer_rc -via V7 -resistance 8.20e-3
set_layer_rc -via V8 -resistance 6.30e-3
