# Made by scripts/rc_correlation.py (fit, run r13) from OpenRCX's extraction of
# the router's database, 5_route_drt.odb; not edited by hand.
# Layer values are fitted so that the global-route estimate's own lengths
# times the unit values give OpenRCX's totals on the same nets.
# Via resistance stays at the platform's values. set_layer_rc -via also sets
# the cut layer resistance that OpenRCX uses for vias, so a change here would
# change the extraction as well. Units: kohm/um and fF/um, kohm a via.

# ROUTING LAYERS
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.00000E-10
set_layer_rc -layer M2 -resistance 3.20341E-02 -capacitance 1.47517E-01
set_layer_rc -layer M3 -resistance 3.35645E-02 -capacitance 1.76198E-01
set_layer_rc -layer M4 -resistance 2.09249E-02 -capacitance 2.02571E-01
set_layer_rc -layer M5 -resistance 1.91083E-02 -capacitance 1.71727E-01
set_layer_rc -layer M6 -resistance 1.80054E-02 -capacitance 2.04975E-01
set_layer_rc -layer M7 -resistance 1.86641E-02 -capacitance 2.01012E-01

# VIAS
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# PLACEMENT WIRES
set_wire_rc -signal -resistance 3.45068E-02 -capacitance 2.07699E-01
set_wire_rc -clock -resistance 2.57473E-02 -capacitance 2.03784E-01
