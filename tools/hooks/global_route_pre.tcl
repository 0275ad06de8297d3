# ===================================================================
# global_route_pre.tcl
# Layer ranges of nets, before global routing
# ===================================================================

# set_net_routing gives nets a range of layers that global and detailed
# routing, and repairs on the routes, keep to; buffers added later on
# such a net take the range over. The flow names the nets and the range.
set_net_routing -layers $sram_input_layers [get_nets $sram_input_nets]
