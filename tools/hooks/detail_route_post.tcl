# ===================================================================
# detail_route_post.tcl
# Timing and limit repair on extracted routes
# ===================================================================

# repair_routed_timing repairs setup, hold, slew and load on extracted
# wires, routes the changes and keeps a round only where it gains. It
# extracts with the maximum RC rules, so hold keeps its flow margin.
# -all_gains keeps rounds that gain little: without it the repair
# stopped after one or three rounds, up to 0.4 ns short.
repair_routed_timing -rounds 10 -more_rounds -setup_margin $routed_setup_margin -all_gains -hold_margin $route_hold_margin \
    -extract_args [list -ext_model_file $rc_max] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
