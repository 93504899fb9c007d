# ============================================================================
# route_hook.tcl
# Router layer ranges for the trunk and signal nets
# ============================================================================

# The router applies set_routing_layers -clock only to clock nets that reach
# no register, so the trunk nets get their layer range one by one
set_net_routing -layers $trunk_layers [get_nets $upper_nets]

# Signal nets get met1-met4 one by one too, which the repairs then keep to
set_net_routing -layers $signal_layers $signal_nets
