# Global routing layers
# Signals route on M2 to M7, the clock trees on M4 to M7. M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer adjustments
# M2 carries the cell pins and the rails, and M4 the macro pins, so both keep
# room for pin access. Routes pushed up to M5 to M7 are cheaper for the
# detailed router than crowded low layers.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# Electrical limits for the repair on the global routes
# The fanout limit is what splits a net such as the select of the Port-ID
# filter's read-data mux (160 loads): its slew read 136 ps on the global routes
# and 522 ps after extraction. repair_design fixes slew to 20% under the limit
# to leave room for extraction.
set_max_fanout $::env(DSTC_MAX_FANOUT) [current_design]
set_max_transition $::env(DSTC_MAX_TRANSITION) [current_design]
set ::env(SLEW_MARGIN) 20
