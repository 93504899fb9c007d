# ============================================================================
# route_hook.tcl
# Router layer range for the clock trunk nets
# ============================================================================

# The router applies set_routing_layers -clock only to clock nets that reach
# no register, so the trunk nets get their layer range one by one
set_net_routing -layers $trunk_layers [get_nets $upper_nets]
