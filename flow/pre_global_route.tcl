# ============================================================================
# pre_global_route.tcl : layer capacity for global routing
# ============================================================================

# With the platform's flat 0.25 on M2 to M7, full pass 1 filled M2 to 42% and
# M3 to 31% while M5 to M7 stayed under 7%, and detailed routing then met
# 37,291 violations in its first iteration, 80% of them on M2. Less of M2 and
# M3 for the global router moves wires up to the empty layers. Set here, the
# values leave the placer's routability model as it was. A global route of
# full pass 1's clock-tree database with them (variant v5) moved M2's demand
# from 343,904 to 243,079 with no overflow.
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.40
set_global_routing_layer_adjustment M4-M7 0.20
