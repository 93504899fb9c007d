# ============================================================================
# backend.mk
# Tool options and hooks of the back-end stages
# ============================================================================

# The tree builder spends skew on slack unless a bound is given
export CTS_OPTIONS := -max_skew 0.15

# Per-net layer range for the clock trunk, sourced by flow/route.tcl
export ROUTE_HOOK  := $(abspath tools/route_hook.tcl)
