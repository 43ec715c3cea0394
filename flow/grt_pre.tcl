# Clock nets keep to M5 to M7. M4 is blocked over the macros, so a clock net
# routed on it between two macro channels went round the macro row, and the
# bank arbiter's registers in those channels were clocked up to 150 ps late
# (run r06). On M6 the same nets cross the macros.
set_routing_layers -clock M5-M7
