# Clock nets keep to M5 to M7. M4 is blocked over the macros, so a clock net
# routed on it between two macro channels went round the macro row, and the
# bank arbiter's registers in those channels were clocked up to 150 ps late
# (run r06). On M6 the same nets cross the macros.
set_routing_layers -clock M5-M7

# LAYER ADJUSTMENTS
# The router's first pass left most of its violations on M2 and M3 (end-of-line
# keep-out, spacing and shorts) at the platform's flat 0.25, while M5 to M7
# stayed under a third used. These values move wire from M2 and M3 up to M4
# to M6 (run r20). They are set here, not in the floorplan, so that placement
# does not read them as congestion.
foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SETUP MARGIN
# The stage's repair_timing reads SETUP_SLACK_MARGIN, which the clock tree
# stage uses at 0.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
