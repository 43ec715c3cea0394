# Made by scripts/rc_correlation.py fit (run r13) from the OpenRCX extraction of
# 5_route_drt.odb. Rerun it rather than edit by hand.
# Layer capacitance fitted to routed lengths against the extraction. Layer
# resistance stays at the platform values, which the global-route
# estimate needs for its Elmore delays (run r13).

# ROUTING LAYERS
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.00000E-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.81663E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.72354E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.03484E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.85037E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.81809E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.18074E-01

# VIAS
# The platform values, kept. set_layer_rc -via also sets the cut layer
# resistance that OpenRCX uses for every via, so a change here changes the
# extraction too.
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# PLACEMENT WIRES
# Clock nets take the M5 values, as they are routed on M5 to M7. Note that
# estimate_parasitics -placement gives the clock nets behind the clock gates
# the signal values.
set_wire_rc -signal -resistance 3.45068E-02 -capacitance 2.07699E-01
set_wire_rc -clock -layer M5
