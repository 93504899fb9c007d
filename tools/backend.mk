# ============================================================================
# backend.mk
# Tool options and hooks of the back-end stages
# ============================================================================

# The tree builder spends skew on slack unless a bound is given. Its sink
# slew aim of 0.2 ns at ss keeps clock pins under sign-off's 150 ps at tt.
export CTS_OPTIONS := -max_skew 0.15 -max_sink_slew 0.2

# The detailed router cures antennas with bridges to the layer above, which
# put signal wire on met5. The flow cures them with diodes instead.
export ROUTE_OPTIONS := -skip_antennas

# Per-net layer ranges for the clock trunk and the signals, sourced by
# flow/route.tcl and flow/eco.tcl
export ROUTE_HOOK  := $(abspath tools/route_hook.tcl)

# The diode repair spares the drawn trunk wires. Without it the later router
# passes move them for the antenna cure and take them off the trunk rule.
export ANTENNA_OPTIONS := -spare_given
