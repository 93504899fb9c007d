# ============================================================================
# ojai_dfe.toml
# Sign-off configuration of the ojai_dfe level
# ============================================================================

include = "signoff/ojai_dfe.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/ojai_dfe.v"
def   = "build/final/ojai_dfe.def"
gds   = "build/final/ojai_dfe.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ojai_dfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ojai_dfe_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
